// March C- sequencer for all SRAM collars at once.
// A start raises bist_active at once so that the line buffer and the CRC unit
// stop requesting, and bist_mode 16 cycles later so that the collars hand the
// macros over. After another 16 cycles one operation per cycle is broadcast:
// up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). Then we wait
// 16 cycles for the last compares, drop bist_mode, wait 16 cycles for the
// collars to hand back, and set bist_done.
module mbist_ctrl (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       start_toggle,
  output logic       bist_active,
  output logic       bist_done,
  output logic       bist_mode,
  output logic       bist_op_valid,
  output logic       bist_op_write,
  output logic       bist_op_read,
  output logic [8:0] bist_address,
  output logic       bist_data
);

  typedef enum logic [2:0] {
    PHASE_IDLE = 3'd0,
    PHASE_QUIET = 3'd1,
    PHASE_ENTER = 3'd2,
    PHASE_MARCH = 3'd3,
    PHASE_DRAIN = 3'd4,
    PHASE_EXIT = 3'd5
  } phase_t;

  phase_t phase;
  logic [2:0] element;
  logic second;
  logic [8:0] index;
  logic toggle_sync;
  logic toggle_last;
  logic start;
  logic wait_over;
  logic pair;
  logic down;
  logic op_write;
  logic op_data;
  logic step;

  // start request
  // These stay out of rst_n, since the TAP keeps its start level through
  // rst_n and a TCK stopped after Update-DR holds it high, which a cleared
  // synchronizer would take for a new start. trst_n holds the level low at
  // power-up while they settle.
  sync_cell u_start_sync (
    .clock   (clock),
    .reset_n (1'b1),
    .data_in (start_toggle),
    .data_out(toggle_sync)
  );

  always_ff @(posedge clock) begin
    toggle_last <= toggle_sync;
  end

  assign start = toggle_sync && !toggle_last;

  // operation of the current element
  assign pair = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign op_write = (element == 3'd0) || (pair && second);
  assign op_data = pair && (element[0] ~^ second);
  assign step = !pair || second;
  assign wait_over = &index[3:0];

  // phases and march counters
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      element <= 3'd0;
      second <= 1'b0;
      index <= 9'd0;
      bist_active <= 1'b0;
      bist_done <= 1'b0;
      bist_mode <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_QUIET;
            index <= 9'd0;
            bist_active <= 1'b1;
            bist_done <= 1'b0;
          end
        end
        PHASE_QUIET: begin
          index <= index + 9'd1;
          if (wait_over) begin
            phase <= PHASE_ENTER;
            index <= 9'd0;
            bist_mode <= 1'b1;
          end
        end
        PHASE_ENTER: begin
          index <= index + 9'd1;
          if (wait_over) begin
            phase <= PHASE_MARCH;
            index <= 9'd0;
            element <= 3'd0;
            second <= 1'b0;
          end
        end
        PHASE_MARCH: begin
          second <= pair && !second;
          if (step) begin
            index <= index + 9'd1;
            if (&index) begin
              element <= element + 3'd1;
              if (element == 3'd5) begin
                phase <= PHASE_DRAIN;
              end
            end
          end
        end
        PHASE_DRAIN: begin
          index <= index + 9'd1;
          if (wait_over) begin
            phase <= PHASE_EXIT;
            index <= 9'd0;
            bist_mode <= 1'b0;
          end
        end
        PHASE_EXIT: begin
          index <= index + 9'd1;
          if (wait_over) begin
            phase <= PHASE_IDLE;
            bist_active <= 1'b0;
            bist_done <= 1'b1;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // broadcast operation
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_op_valid <= 1'b0;
      bist_op_write <= 1'b0;
      bist_op_read <= 1'b0;
      bist_address <= 9'd0;
      bist_data <= 1'b0;
    end else begin
      bist_op_valid <= phase == PHASE_MARCH;
      bist_op_write <= (phase == PHASE_MARCH) && op_write;
      bist_op_read <= (phase == PHASE_MARCH) && !op_write;
      bist_address <= down ? ~index : index;
      bist_data <= op_data;
    end
  end

endmodule
