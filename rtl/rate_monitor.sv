// TMDS_CLK cycles in each window of 1024 link cycles.
// The TMDS domain's 3-bit Gray cycle counter is synchronized bit by bit,
// which is safe because only one bit changes per step, and its advances are
// summed over the window.
module rate_monitor (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [2:0]  tmds_cycle_gray,
  output logic [15:0] tmds_rate
);

  logic [2:0] gray;
  logic [2:0] count;
  logic [2:0] count_last;
  logic [2:0] advance;
  logic [9:0] window;
  logic [12:0] total;
  logic [12:0] rate;

  // synchronizers
  for (genvar index = 0; index < 3; index++) begin : g_sync
    sync_cell u_sync (
      .clock   (clock),
      .reset_n (reset_n),
      .data_in (tmds_cycle_gray[index]),
      .data_out(gray[index])
    );
  end

  // Gray to binary, advance since the last cycle
  assign count = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  assign advance = count - count_last;

  // The sum has 13 bits so that even seven steps per cycle cannot wrap it.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count_last <= 3'd0;
      window <= 10'd0;
      total <= 13'd0;
      rate <= 13'd0;
    end else begin
      count_last <= count;
      window <= window + 10'd1;
      if (&window) begin
        rate <= total + {10'd0, advance};
        total <= 13'd0;
      end else begin
        total <= total + {10'd0, advance};
      end
    end
  end

  assign tmds_rate = {3'd0, rate};

endmodule
