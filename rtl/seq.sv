// Sequencer: run states, slot grid, frame counter, clear sweep and parameter shadow.
module seq (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        adapt,
  input  logic [16:0] step,
  input  logic [31:0] regularization,
  input  logic        rx_beat,
  output logic [7:0]  fc,
  output logic        grid,
  output logic        accept,
  output logic        proc_frame,
  output logic        clr_active,
  output logic [7:0]  clr_addr,
  output logic        sh_adapt,
  output logic [16:0] sh_step,
  output logic [31:0] sh_reg,
  output logic        sweep,      // RESET_CLEAR or CLEAR, a cycle ahead of clr_active
  output logic        start,      // first cycle of CLEAR after a start
  output logic        idle,
  output logic        init_done,
  output logic        running
);

  typedef enum logic [2:0] {
    RESET_CLEAR,
    IDLE,
    CLEAR,
    ARM,
    RUN,
    DRAIN
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        run_q;
  logic [8:0]  sweep_count;
  logic        sweep_done;
  logic [2:0]  arm_count;
  logic        armed;
  logic [1:0]  drain_count;
  logic        stopping;
  logic        stopping_next;
  logic        frame_end;
  logic        shadow_load;

  // RUN INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      run_q <= 1'b0;
    else
      run_q <= run;
  end

  // NEXT STATE
  assign sweep_done = sweep_count[8];
  assign armed      = arm_count == 3'd6;
  assign frame_end  = grid && fc == 8'd191;

  always_comb begin
    state_next = state;
    case (state)
      RESET_CLEAR:
        if (sweep_done)
          state_next = IDLE;
      IDLE:
        if (run_q)
          state_next = CLEAR;
      // Register accesses wait for the sweep, so a run bit cleared during
      // CLEAR lands in ARM, which then returns to IDLE before any grid.
      CLEAR:
        if (sweep_done)
          state_next = ARM;
      ARM:
        if (!run_q)
          state_next = IDLE;
        else if (rx_beat && armed)
          state_next = RUN;
      RUN:
        if (frame_end && stopping)
          state_next = DRAIN;
      default:  // DRAIN
        if (frame_end && drain_count == 2'd3)
          state_next = IDLE;
    endcase
  end

  // Run is sampled at fc 185, the commit of the frame's last slot.
  assign stopping_next = state_next == RUN && (stopping || (fc == 8'd185 && !run_q));

  // STATE AND COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= RESET_CLEAR;
      sweep_count <= '0;
      arm_count   <= '0;
      drain_count <= '0;
      stopping    <= 1'b0;
    end else begin
      state       <= state_next;
      sweep_count <= (state == RESET_CLEAR || state == CLEAR) ? sweep_count + 9'd1 : 9'd0;
      if (state != ARM)
        arm_count <= '0;
      else if (!armed)
        arm_count <= arm_count + 3'd1;
      drain_count <= state == DRAIN ? drain_count + 2'(frame_end) : 2'd0;
      stopping    <= stopping_next;
    end
  end

  // FRAME GRID
  always_ff @(posedge clk) begin
    if (rst) begin
      fc         <= '0;
      grid       <= 1'b0;
      accept     <= 1'b0;
      proc_frame <= 1'b0;
    end else begin
      grid       <= state_next == RUN || state_next == DRAIN;
      accept     <= state_next == ARM || (state_next == RUN && !stopping_next);
      if (state_next != RUN && state_next != DRAIN)
        fc <= '0;
      else if (state == ARM)
        fc <= 8'd1;  // fc 0 was the cycle of the RX beat that set the grid
      else if (frame_end)
        fc <= '0;
      else
        fc <= fc + 8'd1;
      if (frame_end)
        proc_frame <= state == RUN;
    end
  end

  // CLEAR SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      clr_active <= 1'b0;
      clr_addr   <= '0;
      sweep      <= 1'b1;
    end else begin
      clr_active <= (state == RESET_CLEAR || state == CLEAR) && !sweep_done;
      clr_addr   <= sweep_count[7:0];
      sweep      <= state_next == RESET_CLEAR || state_next == CLEAR;
    end
  end

  // PARAMETER SHADOW
  // Also loaded at a start, so that the first step has defined values.
  assign shadow_load = (state == IDLE && state_next == CLEAR) || (proc_frame && fc == 8'd71);

  always_ff @(posedge clk) begin
    if (rst) begin
      sh_adapt <= 1'b0;
      sh_step  <= '0;
      sh_reg   <= '0;
    end else if (shadow_load) begin
      sh_adapt <= adapt;
      sh_step  <= step;
      sh_reg   <= regularization;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      start     <= 1'b0;
      idle      <= 1'b0;
      init_done <= 1'b0;
      running   <= 1'b0;
    end else begin
      start     <= state == IDLE && state_next == CLEAR;
      idle      <= state_next == IDLE;
      init_done <= init_done | (state == RESET_CLEAR && sweep_done);
      running   <= state_next == RUN;
    end
  end

endmodule
