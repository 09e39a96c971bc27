// Four-entry write queue of the line buffer. Reads win every macro they hit, and the queue writes its
// oldest word, or the second oldest when a read holds the macro of the oldest. Words leave in order, so
// the written counts stay contiguous.
module line_write_queue
  import edpb_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(LINES)
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   flush,
  input  logic                   push,
  input  logic [63:0]            push_data,
  input  logic [LINE_MACROS-1:0] push_macro,
  input  logic [8:0]             push_address,
  input  logic [SLOT_BITS-1:0]   push_slot,
  input  logic [LINE_MACROS-1:0] read_hit,
  output logic [LINE_MACROS-1:0] write_select,
  output logic [8:0]             write_address,
  output logic [63:0]            write_data,
  output logic                   retire_first,
  output logic [SLOT_BITS-1:0]   retire_first_slot,
  output logic                   retire_second,
  output logic [SLOT_BITS-1:0]   retire_second_slot,
  output logic                   empty
);

  // Reads are sequential, so a read that holds the oldest word's macro is followed by one of the next
  // macro, and the oldest word goes in the cycle after. Two waiting words sit in different macros, so with
  // two or more waiting one of them is written every cycle. At any input rate up to one word per cycle the
  // queue then holds at most three words, and three only for the cycle after a held one.

  logic [63:0]            entry_data [4];
  logic [LINE_MACROS-1:0] entry_macro [4];
  logic [8:0]             entry_address [4];
  logic [SLOT_BITS-1:0]   entry_slot [4];
  logic [3:0]             entry_done;
  logic [1:0]             head;
  logic [1:0]             tail;
  logic [2:0]             level;

  logic [1:0]             second;
  logic [LINE_MACROS-1:0] first_macro;
  logic [LINE_MACROS-1:0] second_macro;
  logic                   have_first;
  logic                   have_second;
  logic                   first_held;
  logic                   second_free;
  logic                   write_second;
  logic [2:0]             retired;
  logic                   taken;

  // second is kept as its own register, so the late choice between the two words is a plain 2:1 mux
  assign first_macro = entry_macro[head];
  assign second_macro = entry_macro[second];
  assign have_first = level != 3'd0;
  assign have_second = level[2] | level[1];
  assign first_held = |(read_hit & first_macro);
  assign second_free = have_second & ~entry_done[second] & ~|(read_hit & second_macro);
  assign write_second = have_first & first_held & second_free;

  assign write_select = write_second ? second_macro : (first_macro & {LINE_MACROS{have_first & ~first_held}});
  assign write_address = write_second ? entry_address[second] : entry_address[head];
  assign write_data = write_second ? entry_data[second] : entry_data[head];

  assign retire_first = have_first & ~first_held;
  assign retire_first_slot = entry_slot[head];
  assign retire_second = retire_first & have_second & entry_done[second];
  assign retire_second_slot = entry_slot[second];
  assign retired = 3'(retire_first) + 3'(retire_second);
  assign empty = ~have_first;
  assign taken = push & ~level[2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head <= '0;
      second <= 2'd1;
      tail <= '0;
      level <= '0;
      entry_done <= '0;
    end else if (flush) begin
      head <= tail;
      second <= tail + 2'd1;
      level <= '0;
    end else begin
      head <= head + retired[1:0];
      second <= second + retired[1:0];
      if (taken) begin
        tail <= tail + 2'd1;
        entry_done[tail] <= 1'b0;
      end
      level <= level - retired + 3'(taken);
      if (write_second) begin
        entry_done[second] <= 1'b1;
      end
      if (push) begin
        assert (taken);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (taken) begin
      entry_data[tail] <= push_data;
      entry_macro[tail] <= push_macro;
      entry_address[tail] <= push_address;
      entry_slot[tail] <= push_slot;
    end
  end

endmodule
