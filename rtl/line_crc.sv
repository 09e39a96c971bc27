// Line CRC unit. Every input line gets a CRC-16 over its pixel bytes (red, green, blue in pixel order),
// which is compared with the same line of the last frame and then stored in its place. The table sits in
// one SRAM with four 16-bit CRCs per word: the old word is fetched at the line start, the compare happens
// after the eol and the new CRC is written into its own field under the bit mask.
module line_crc (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic [10:0] v_active,
  input  logic        pixel_valid,
  input  logic [47:0] pixel_pair,
  input  logic        pixel_sof,
  input  logic        pixel_sol,
  input  logic        pixel_eol,
  input  logic        bist_active,
  input  logic        source_loss,
  output logic        line_changed,
  output logic [10:0] changed_line,
  output logic        frame_done,
  output logic        frame_identical,
  input  logic        bist_mode,
  input  logic        bist_op_valid,
  input  logic        bist_op_write,
  input  logic        bist_op_read,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  output logic        bist_fail,
  output logic [8:0]  bist_fail_address
);

  // input register
  logic        in_valid;
  logic [47:0] in_pair;
  logic        in_sof;
  logic        in_sol;
  logic        in_eol;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_sol <= 1'b0;
      in_eol <= 1'b0;
    end else begin
      in_valid <= pixel_valid;
      in_sof <= pixel_sof;
      in_sol <= pixel_sol;
      in_eol <= pixel_eol;
    end
  end

  always_ff @(posedge clock) begin
    in_pair <= pixel_pair;
  end

  // line framing
  logic        framed;
  logic        line_open;
  logic [10:0] line_number;
  logic        frame_start;
  logic        line_start;
  logic        line_end;
  logic        abandoned;

  assign frame_start = in_valid & in_sof;
  assign line_start = in_valid & (in_sol | in_sof) & (framed | in_sof);
  assign line_end = in_valid & in_eol & (line_open | line_start);
  assign abandoned = line_start & line_open;

  // a source loss drops the framing until the next sof
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      framed <= 1'b0;
      line_open <= 1'b0;
      line_number <= '0;
    end else begin
      if (frame_start) begin
        framed <= 1'b1;
      end else if (source_loss) begin
        framed <= 1'b0;
      end
      if (bist_active) begin
        line_open <= 1'b0;
      end else if (line_start | line_end) begin
        line_open <= ~line_end;
      end
      if (frame_start) begin
        line_number <= '0;
      end else if (line_start) begin
        line_number <= line_number + 11'd1;
      end
    end
  end

  // running CRC, data[47] first: red of the earlier pixel
  logic [15:0] crc;
  logic [15:0] crc_next;

  crc16_48 u_step (
    .crc     (line_start ? 16'hFFFF : crc),
    .data    ({in_pair[23:0], in_pair[47:24]}),
    .crc_next(crc_next)
  );

  always_ff @(posedge clock) begin
    if (in_valid) begin
      crc <= crc_next;
    end
  end

  // line start and end, one cycle on
  logic prefetch;
  logic store_due;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      prefetch <= 1'b0;
      store_due <= 1'b0;
    end else begin
      prefetch <= line_start & ~bist_active;
      store_due <= line_end & ~bist_active;
    end
  end

  // per line flags, taken while the new line number is in place
  logic [10:0] previous_lines;
  logic        line_tracked;
  logic        old_valid;
  logic        last_line;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_tracked <= 1'b0;
      old_valid <= 1'b0;
      last_line <= 1'b0;
    end else if (prefetch) begin
      line_tracked <= line_number < v_active;
      old_valid <= line_number < previous_lines;
      last_line <= line_number + 11'd1 == v_active;
    end
  end

  // table access
  logic        store;
  logic        ram_request;
  logic [63:0] ram_mask;
  logic [63:0] ram_data;

  assign store = store_due & line_tracked;
  assign ram_request = (prefetch | store) & ~bist_active;

  // Written as a shift: Yosys read the indexed part-select on the left-hand side as an empty mask.
  assign ram_mask = {48'd0, 16'hFFFF} << {line_number[1:0], 4'd0};

  sram_512x64 u_crc_ram (
    .clock            (clock),
    .reset_n          (reset_n),
    .test_mode        (test_mode),
    .request          (ram_request),
    .write            (store),
    .address          (line_number[10:2]),
    .write_data       ({4{crc}}),
    .bit_mask         (ram_mask),
    .read_data        (ram_data),
    .bist_mode        (bist_mode),
    .bist_op_valid    (bist_op_valid),
    .bist_op_write    (bist_op_write),
    .bist_op_read     (bist_op_read),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_fail        (bist_fail),
    .bist_fail_address(bist_fail_address)
  );

  // old CRC, two cycles after the prefetch
  // A store in the prefetch cycle (a line of one pair) wins the port, and the line then counts as changed.
  logic [1:0]  fetch_pending;
  logic        old_ready;
  logic [15:0] old_crc;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_pending <= '0;
      old_ready <= 1'b0;
    end else begin
      fetch_pending <= {fetch_pending[0], ram_request & ~store};
      if (prefetch) begin
        old_ready <= 1'b0;
      end else if (fetch_pending[1]) begin
        old_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (fetch_pending[1]) begin
      old_crc <= 16'(ram_data >> {line_number[1:0], 4'd0});
    end
  end

  // compare
  logic changed;

  assign changed = ~(old_ready & old_valid & (crc == old_crc));

  // frame bookkeeping
  // A frame cut short leaves the table good up to the lines it stored, so the next frame compares just
  // those. After a line without eol, BIST or a source loss the next frame compares none.
  logic [10:0] frame_lines;
  logic        frame_broken;
  logic        frame_equal;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      previous_lines <= '0;
      frame_lines <= '0;
      frame_broken <= 1'b1;
      frame_equal <= 1'b0;
    end else if (bist_active) begin
      previous_lines <= '0;
      frame_lines <= '0;
      frame_broken <= 1'b1;
      frame_equal <= 1'b0;
    end else if (frame_start) begin
      previous_lines <= frame_broken ? 11'd0 : frame_lines;
      frame_lines <= '0;
      frame_broken <= 1'b0;
      frame_equal <= 1'b1;
    end else begin
      if (abandoned | source_loss) begin
        frame_broken <= 1'b1;
        frame_equal <= 1'b0;
      end
      if (store) begin
        if (!frame_broken) begin
          frame_lines <= line_number + 11'd1;
        end
        if (changed) begin
          frame_equal <= 1'b0;
        end
      end
    end
  end

  // results
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_changed <= 1'b0;
      changed_line <= '0;
      frame_done <= 1'b0;
      frame_identical <= 1'b0;
    end else begin
      line_changed <= store & changed;
      if (store & changed) begin
        changed_line <= line_number;
      end
      frame_done <= store & last_line;
      if (store & last_line) begin
        frame_identical <= frame_equal & ~changed;
      end
    end
  end

endmodule
