// pixel_fifo unit testbench: framed traffic across unrelated clocks, with
// resets of either side at random times
`timescale 1ps / 1ps

module pixel_fifo_tb;

  int write_period = 12121;
  int read_period = 8230;
  int resets = 40;
  int width = 16;
  bit overflow = 1'b0;

  logic        write_clock = 1'b0;
  logic        read_clock = 1'b0;
  logic        write_reset_n = 1'b0;
  logic        read_reset_n = 1'b0;
  logic        write_valid = 1'b0;
  logic [50:0] write_data = '0;
  logic        read_valid;
  logic [50:0] read_data;

  pixel_fifo dut (
    .write_clock  (write_clock),
    .write_reset_n(write_reset_n),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .read_clock   (read_clock),
    .read_reset_n (read_reset_n),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  // words as driven, indexed by sequence number
  logic [50:0] record [$];
  bit          traffic = 1'b1;

  // latest reset: words below boundary were on the bus before it
  int          boundary = 0;
  realtime     reset_time = 0;
  realtime     stale_window = 0;
  bit          need_sof = 1'b0;
  int          resumed = 0;
  int          reset_count = 0;
  int          write_resets = 0;
  int          read_resets = 0;

  int          failures = 0;
  int          words = 0;
  int          gaps = 0;
  int          last_seq = -1;

  initial begin
    void'($value$plusargs("write_period=%d", write_period));
    void'($value$plusargs("read_period=%d", read_period));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("width=%d", width));
    overflow = $test$plusargs("overflow");
  end

  initial begin
    #($urandom_range(write_period, 1));
    forever begin
      #(write_period / 2) write_clock = 1'b1;
      #(write_period - write_period / 2) write_clock = 1'b0;
    end
  end

  initial begin
    #($urandom_range(read_period, 1));
    forever begin
      #(read_period / 2) read_clock = 1'b1;
      #(read_period - read_period / 2) read_clock = 1'b0;
    end
  end

  function automatic logic [50:0] word(input int seq, input bit sof, input bit sol, input bit eol);
    return {sof, sol, eol, 16'(seq * 40503), 32'(seq)};
  endfunction

  // source: frames of three lines with blanking between
  initial begin
    int line;
    int position;
    int gap;
    line = 0;
    position = 0;
    gap = 10;
    forever begin
      @(posedge write_clock);
      #100;
      if (!traffic) begin
        write_valid = 1'b0;
      end else if (gap > 0) begin
        gap--;
        write_valid = 1'b0;
      end else begin
        logic [50:0] data;
        data = word(record.size(), line == 0 && position == 0, position == 0, position == width - 1);
        record.push_back(data);
        write_valid = 1'b1;
        write_data = data;
        position++;
        if (position == width) begin
          position = 0;
          line = (line + 1) % 3;
          gap = line == 0 ? $urandom_range(30, 20) : $urandom_range(12, 6);
        end
      end
    end
  end

  // checker, away from the read clock edge
  always @(negedge read_clock) begin
    if (read_valid) begin
      int seq;
      logic sof;
      seq = int'(read_data[31:0]);
      sof = read_data[50];
      words++;
      if (seq < 0 || seq >= record.size() || record[seq] !== read_data) begin
        failures++;
        $display("FAIL %0t: word %h was never written", $time, read_data);
      end else begin
        if (seq <= last_seq) begin
          failures++;
          $display("FAIL %0t: word %0d after %0d (duplicate or out of order)", $time, seq, last_seq);
        end
        if (seq < boundary && $realtime > reset_time + stale_window) begin
          failures++;
          $display("FAIL %0t: stale word %0d read after reset at %0t (boundary %0d)", $time, seq, reset_time, boundary);
        end
        if (seq >= boundary && need_sof) begin
          if (!sof) begin
            failures++;
            $display("FAIL %0t: word %0d is the first after reset at %0t but has no sof", $time, seq, reset_time);
          end
          need_sof = 1'b0;
          resumed++;
        end
        if (last_seq >= 0 && seq != last_seq + 1) begin
          gaps++;
          if (!sof) begin
            failures++;
            $display("FAIL %0t: word %0d follows %0d without sof", $time, seq, last_seq);
          end
        end
        last_seq = seq;
      end
    end
  end

  // resets of one side at a time, each long enough and spaced by several frames
  task automatic pulse(input bit write_side);
    realtime length;
    int unit;
    unit = write_side ? read_period : write_period;
    if ($urandom_range(1, 0) == 1) length = 5 * unit + $urandom_range(2 * unit, 0);
    else length = $urandom_range(1500000, 5 * unit);
    reset_time = $realtime;
    boundary = record.size();
    need_sof = 1'b1;
    reset_count++;
    if (write_side) begin
      // the reader may take the words already visible until it sees the reset
      stale_window = 4 * read_period;
      write_resets++;
      write_reset_n = 1'b0;
      #(length);
      @(posedge write_clock);
      #100 write_reset_n = 1'b1;
    end else begin
      stale_window = 0;
      read_resets++;
      read_reset_n = 1'b0;
      #(length);
      @(posedge read_clock);
      #100 read_reset_n = 1'b1;
    end
  endtask

  initial begin
    int frame_time;
    #(3 * write_period);
    @(posedge write_clock);
    #100 write_reset_n = 1'b1;
    @(posedge read_clock);
    #100 read_reset_n = 1'b1;
    frame_time = 3 * (width + 12) * write_period + 30 * write_period;
    repeat (resets) begin
      #($urandom_range(4 * frame_time, 2 * frame_time));
      #($urandom_range(write_period, 0));
      pulse($urandom_range(1, 0) == 1);
    end
    #(3 * frame_time);
    traffic = 1'b0;
    #(40 * write_period + 40 * read_period);

    if (resumed != reset_count) begin
      failures++;
      $display("FAIL output resumed after %0d of %0d resets", resumed, reset_count);
    end
    if (!overflow && last_seq != record.size() - 1) begin
      failures++;
      $display("FAIL last word read %0d, last written %0d", last_seq, record.size() - 1);
    end
    if (overflow && gaps <= reset_count) begin
      failures++;
      $display("FAIL no overflow was seen");
    end
    if (!overflow && words < record.size() / 2) begin
      failures++;
      $display("FAIL only %0d of %0d words read", words, record.size());
    end
    $display("pixel_fifo_tb write %0d ps read %0d ps: %0d words written, %0d read, %0d write resets, %0d read resets, %0d gaps",
             write_period, read_period, record.size(), words, write_resets, read_resets, gaps);
    $display("pixel_fifo_tb: %0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    if (failures != 0) $fatal(1, "pixel_fifo_tb failed with %0d errors", failures);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "pixel_fifo_tb timed out");
  end

endmodule
