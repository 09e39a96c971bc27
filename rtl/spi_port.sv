// SPI mode 0 slave, oversampled by the link clock.
// SCLK, chip select and MOSI pass two-stage synchronizers and the SCLK edges
// are found in the link domain. A read is issued as soon as the command byte
// is in and its value leaves MSB first from the following falling edges. A
// write is issued when chip select rises after at least 24 bits.
module spi_port (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        reg_write,
  output logic        reg_read,
  output logic [6:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  logic sclk;
  logic sclk_last;
  logic select_n;
  logic selected;
  logic port_open;
  logic selected_last;
  logic mosi;
  logic rise;
  logic fall;
  logic [4:0] bit_count;
  logic read;
  logic read_wait;
  logic [15:0] shift;
  logic [15:0] read_shift;

  // synchronizers
  sync_cell u_sclk_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .data_in (spi_sclk),
    .data_out(sclk)
  );

  sync_cell u_select_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .data_in (spi_cs_n),
    .data_out(select_n)
  );

  sync_cell u_mosi_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .data_in (spi_mosi),
    .data_out(mosi)
  );

  // A transfer cut by a reset goes on after the release, so the port opens
  // only once chip select has been seen high. The chip select stages reset
  // to the selected level, which keeps the port closed until the pin itself
  // has passed the synchronizer high.
  assign selected = !select_n;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port_open <= 1'b0;
    end else if (select_n) begin
      port_open <= 1'b1;
    end
  end

  // edges
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sclk_last <= 1'b0;
      selected_last <= 1'b0;
    end else begin
      sclk_last <= sclk;
      selected_last <= selected;
    end
  end

  assign rise = port_open && selected && sclk && !sclk_last;
  assign fall = selected && !sclk && sclk_last;

  // receive
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bit_count <= 5'd0;
      shift <= 16'd0;
      read <= 1'b0;
      reg_address <= 7'd0;
    end else if (!selected) begin
      bit_count <= 5'd0;
    end else if (rise && (bit_count != 5'd24)) begin
      bit_count <= bit_count + 5'd1;
      shift <= {shift[14:0], mosi};
      if (bit_count == 5'd7) begin
        read <= shift[6];
        reg_address <= {shift[5:0], mosi};
      end
    end
  end

  assign reg_write_data = shift;

  // register requests
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_read <= 1'b0;
      reg_write <= 1'b0;
      read_wait <= 1'b0;
    end else begin
      reg_read <= rise && (bit_count == 5'd7) && shift[6];
      reg_write <= !selected && selected_last && (bit_count == 5'd24) && !read;
      read_wait <= reg_read;
    end
  end

  // transmit
  // MISO changes at most four link cycles after the SCLK falling edge at the
  // pin: two synchronizer stages, the edge detect and the output flop.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_shift <= 16'd0;
    end else if (read_wait) begin
      read_shift <= reg_read_data;
    end else if (fall) begin
      read_shift <= {read_shift[14:0], 1'b0};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      spi_miso <= 1'b0;
    end else if (!selected) begin
      spi_miso <= 1'b0;
    end else if (fall) begin
      spi_miso <= read && (bit_count >= 5'd8) && (bit_count != 5'd24) && read_shift[15];
    end
  end

endmodule
