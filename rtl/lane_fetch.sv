// Line buffer reads and prefetch FIFO of the lane datapath
module lane_fetch #(
  parameter int DEPTH = 6
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        lane_reset,
  input  logic        line_start,
  input  logic        fetch_line,
  input  logic [9:0]  word_count,
  input  logic        lanes4,
  output logic        read_request,
  input  logic        read_valid,
  input  logic [63:0] read_word,
  input  logic        pop,
  output logic [63:0] head_word,
  output logic        ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // request credits
  logic [9:0]            words_left;
  logic [COUNT_BITS-1:0] reserved;
  logic                  request;
  logic                  request_next;
  logic [4:0]            in_flight;

  assign request_next = (words_left != 10'd0) && (reserved != COUNT_BITS'(DEPTH));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      words_left <= '0;
      reserved <= '0;
      request <= 1'b0;
      in_flight <= '0;
    end else if (lane_reset) begin
      words_left <= '0;
      reserved <= '0;
      request <= 1'b0;
      in_flight <= '0;
    end else if (line_start) begin
      words_left <= fetch_line ? word_count : 10'd0;
      reserved <= '0;
      request <= 1'b0;
      in_flight <= '0;
    end else begin
      words_left <= words_left - 10'(request_next);
      reserved <= reserved + COUNT_BITS'(request_next) - COUNT_BITS'(pop);
      request <= request_next;
      in_flight <= {in_flight[3:0], request};
    end
  end

  // the line buffer takes a request beside line_start as the new line's
  assign read_request = request && !line_start && !lane_reset;

  // slice bytes into symbol columns, earliest column low
  logic [63:0] columns;

  always_comb begin
    if (lanes4) begin
      columns = {read_word[63:56], read_word[47:40], read_word[31:24], read_word[15:8],
                 read_word[55:48], read_word[39:32], read_word[23:16], read_word[7:0]};
    end else begin
      columns = {read_word[63:56], read_word[47:40], read_word[55:48], read_word[39:32],
                 read_word[31:24], read_word[15:8],  read_word[23:16], read_word[7:0]};
    end
  end

  // prefetch FIFO
  logic [63:0]             entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   fill;
  logic                    write;

  assign write = read_valid && in_flight[4];

  always_ff @(posedge clock) begin
    if (write) begin
      entries[write_pointer] <= columns;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else if (lane_reset || line_start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + COUNT_BITS'(write) - COUNT_BITS'(pop);
    end
  end

  assign head_word = entries[read_pointer];
  assign ready = (fill != '0);

endmodule
