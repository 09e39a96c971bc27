// Pixel FIFO from the TMDS domain to the link domain, 16 entries with Gray
// pointers. The reader takes every entry as soon as its pointer is visible.
// A reset of either side reaches the other side through a synchronizer and
// clears that side's pointer there, and the writer then drops words until
// the next frame start. The writer also drops up to the next frame start
// when a word finds the FIFO full.
module pixel_fifo (
  input  logic        write_clock,
  input  logic        write_reset_n,
  input  logic        write_valid,
  input  logic [50:0] write_data,
  input  logic        read_clock,
  input  logic        read_reset_n,
  output logic        read_valid,
  output logic [50:0] read_data
);

  logic [50:0] memory [16];

  logic [4:0]  write_pointer;
  logic [4:0]  write_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_sync;
  logic        read_alive;
  logic        full;
  logic        accept;
  logic        dropping;

  logic [4:0]  read_pointer;
  logic [4:0]  read_next;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_sync;
  logic [4:0]  write_gray_seen;
  logic        write_alive;
  logic        visible;

  // write side
  for (genvar i = 0; i < 5; i++) begin : g_read_gray
    sync_cell u_sync (
      .clock   (write_clock),
      .reset_n (write_reset_n),
      .data_in (read_gray[i]),
      .data_out(read_gray_sync[i])
    );
  end

  sync_cell u_read_alive (
    .clock   (write_clock),
    .reset_n (write_reset_n),
    .data_in (read_reset_n),
    .data_out(read_alive)
  );

  assign full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  assign accept = write_valid && read_alive && !full && (write_data[50] || !dropping);
  assign write_next = write_pointer + 5'd1;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      dropping <= 1'b1;
    end else if (!read_alive) begin
      write_pointer <= '0;
      write_gray <= '0;
      dropping <= 1'b1;
    end else begin
      if (accept) begin
        write_pointer <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
      end
      if (write_valid && full) begin
        dropping <= 1'b1;
      end else if (accept) begin
        dropping <= 1'b0;
      end
    end
  end

  always_ff @(posedge write_clock) begin
    if (accept) begin
      memory[write_pointer[3:0]] <= write_data;
    end
  end

  // read side
  for (genvar i = 0; i < 5; i++) begin : g_write_gray
    sync_cell u_sync (
      .clock   (read_clock),
      .reset_n (read_reset_n),
      .data_in (write_gray[i]),
      .data_out(write_gray_sync[i])
    );
  end

  sync_cell u_write_alive (
    .clock   (read_clock),
    .reset_n (read_reset_n),
    .data_in (write_reset_n),
    .data_out(write_alive)
  );

  // A write reset clears the write pointer at once, and the jump must not be
  // read as new entries. One more stage on the pointer makes the reset reach
  // the read logic no later than the jump, even when its synchronizer
  // resolves a cycle late.
  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_sync;
    end
  end

  assign visible = read_gray != write_gray_seen;
  assign read_next = read_pointer + 5'd1;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else if (!write_alive) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= visible;
      if (visible) begin
        read_pointer <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
    end
  end

  always_ff @(posedge read_clock) begin
    if (visible) begin
      read_data <= memory[read_pointer[3:0]];
    end
  end

endmodule
