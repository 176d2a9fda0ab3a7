// Sweep controller
module lbm_sweep_controller (
  input  logic        clk,
  input  logic        rst_n,
  // ring registers
  input  logic        start_level,
  input  logic [11:0] ring_planes,
  input  logic [15:0] ring_omega_plus,
  input  logic [15:0] ring_omega_minus,
  input  logic [3:0]  ring_halo_enable,
  output logic        status_busy,
  output logic        status_done,
  output logic        status_error,
  // captured configuration
  output logic [11:0] cfg_planes,
  output logic [15:0] cfg_omega_plus,
  output logic [15:0] cfg_omega_minus,
  output logic [3:0]  cfg_halo_enable,
  output logic        capture,
  // quarters
  output logic        ctl_start,
  output logic        ctl_go,
  output logic        ctl_launch,
  output logic [3:0]  ctl_in_real,
  output logic [3:0]  ctl_out_real,
  input  logic [3:0]  ctl_ready,
  input  logic [3:0]  ctl_idle,
  // halo unit
  input  logic [18:0] frame_next,
  input  logic        halo_ready,
  input  logic        transmit_idle,
  input  logic        link_error,
  output logic        abort_drop,
  output logic        halo_sweep_active,
  // stream unit
  output logic        sweep_active,
  output logic        sweep_abort,
  input  logic        writes_done,
  input  logic        transfers_idle,
  input  logic        response_error,
  // root clock gates
  output logic [3:0]  quarter_clock_enable,
  output logic        crossbar_clock_enable
);

  localparam int QUARTERS = 4;
  localparam int FRAME_BITS = 19;
  localparam logic [3:0] LAST_CYCLE = 4'(lbm_pkg::FRAME_CYCLES - 1);

  // Quarter offsets in frames, for arrival and compute quads
  localparam logic [FRAME_BITS-1:0] ARRIVAL_OFFSET [QUARTERS] = '{
    FRAME_BITS'(lbm_pkg::QUARTER_OFFSET_FRAMES[0]),
    FRAME_BITS'(lbm_pkg::QUARTER_OFFSET_FRAMES[1]),
    FRAME_BITS'(lbm_pkg::QUARTER_OFFSET_FRAMES[2]),
    FRAME_BITS'(lbm_pkg::QUARTER_OFFSET_FRAMES[3])
  };
  localparam logic [FRAME_BITS-1:0] COMPUTE_OFFSET [QUARTERS] = '{
    FRAME_BITS'(lbm_pkg::COMPUTE_LAG_FRAMES + lbm_pkg::QUARTER_OFFSET_FRAMES[0]),
    FRAME_BITS'(lbm_pkg::COMPUTE_LAG_FRAMES + lbm_pkg::QUARTER_OFFSET_FRAMES[1]),
    FRAME_BITS'(lbm_pkg::COMPUTE_LAG_FRAMES + lbm_pkg::QUARTER_OFFSET_FRAMES[2]),
    FRAME_BITS'(lbm_pkg::COMPUTE_LAG_FRAMES + lbm_pkg::QUARTER_OFFSET_FRAMES[3])
  };
  localparam logic [FRAME_BITS-1:0] SWEEP_EXTRA = FRAME_BITS'(lbm_pkg::EXTRA_FRAMES);

  logic                  start_sync;
  logic                  start_previous;
  logic                  start_rise;
  logic                  start_fall;
  logic                  pending;
  logic                  accept;
  logic                  start_settle;
  logic                  settling;
  logic                  error_event;
  logic                  finish;
  logic                  error_end;
  logic                  error_hold;
  logic                  start_refused;

  logic [FRAME_BITS-1:0] frame_seen;
  logic                  frames_left;
  logic                  frame_running;
  logic [3:0]            frame_cycle;
  logic                  frame_last_cycle;
  logic                  launch;
  (* keep *) logic       launch_allowed;
  (* keep *) logic       quarters_ready;

  // Add an offset to 64 Z frames
  function automatic logic [FRAME_BITS-1:0] frame_limit(input logic [11:0] planes,
                                                        input logic [FRAME_BITS-1:0] offset);
    return {1'b0, planes, 6'd0} + offset;
  endfunction

  // Synchronize start
  // The synchronizer and the previous-level flop follow the level through a
  // core reset, so that a reset alone never looks like a rising edge.
  lbm_sync u_start_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (start_level),
    .data_out (start_sync)
  );

  always_ff @(posedge clk) begin
    start_previous <= start_sync;
  end

  assign start_rise = start_sync & ~start_previous;
  assign start_fall = ~start_sync & start_previous;

  // Hold a request until it is accepted or withdrawn
  // An error end withdraws it as well, so that the host learns of the error
  // before another sweep runs.
  assign accept = pending & start_sync & ~sweep_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (accept || error_end) begin
      pending <= 1'b0;
    end else if (start_rise && !error_hold) begin
      pending <= 1'b1;
    end else if (!start_sync) begin
      pending <= 1'b0;
    end
  end

  // Refuse the first start after an error end
  // Every error end arms the refusal, also one that has withdrawn a pending
  // request, because the host may clear start and set it again around the
  // end without a read in between. The refused rise sets done again, so the
  // host's reads show done and error before another sweep runs. A rise in
  // the end's own cycle is withdrawn by the end and takes the refusal's place.
  assign start_refused = start_rise & error_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_hold <= 1'b0;
    end else if (error_end) begin
      error_hold <= ~start_rise;
    end else if (start_rise) begin
      error_hold <= 1'b0;
    end
  end

  // Capture the configuration
  // The ring registers are static while start is set, and accept needs the
  // synchronized start, so the multi-bit capture sees settled values. The
  // stream unit's address counters load the lattice bases in the same cycle,
  // so no other copy of the bases is kept.
  assign capture = accept;

  always_ff @(posedge clk) begin
    if (accept) begin
      cfg_planes <= ring_planes;
      cfg_omega_plus <= ring_omega_plus;
      cfg_omega_minus <= ring_omega_minus;
      cfg_halo_enable <= ring_halo_enable;
    end
  end

  // Pulse ctl_start and let the units settle
  // The first go waits two cycles after ctl_start, so that ready flags that
  // the quarters and the halo unit register already reflect the cleared state
  // and the new sweep's realness flags.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_start <= 1'b0;
      start_settle <= 1'b0;
    end else begin
      ctl_start <= accept;
      start_settle <= ctl_start;
    end
  end

  assign settling = ctl_start | start_settle;

  // Flag the quads of the next frame
  // The halo unit counts the frames and clears its count at the end of the
  // ctl_start cycle. Read the count as cleared in that cycle already, so that
  // the quarters' ready flags follow the new sweep before the first go.
  assign frame_seen = ctl_start ? '0 : frame_next;

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUARTERS; k++) begin
      ctl_in_real[k] <= frame_seen >= ARRIVAL_OFFSET[k] &&
                        frame_seen < frame_limit(cfg_planes, ARRIVAL_OFFSET[k]);
      ctl_out_real[k] <= frame_seen >= COMPUTE_OFFSET[k] &&
                         frame_seen < frame_limit(cfg_planes, COMPUTE_OFFSET[k]);
    end
    frames_left <= frame_seen < frame_limit(cfg_planes, SWEEP_EXTRA);
  end

  // Start a frame when the last one has finished and every unit is ready
  assign frame_last_cycle = frame_running & (frame_cycle == LAST_CYCLE);
  assign ctl_launch = launch;

  // Meet the quarters' ready flags last
  // They come from across the tile, so they meet the rest of the condition
  // only in the last gate.
  assign launch_allowed = sweep_active & ~sweep_abort & ~settling & frames_left &
                          (~frame_running | frame_last_cycle) & halo_ready;
  assign quarters_ready = &ctl_ready;
  assign launch = launch_allowed & quarters_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_go <= 1'b0;
      frame_running <= 1'b0;
    end else begin
      ctl_go <= launch;
      if (launch) begin
        frame_running <= 1'b1;
      end else if (frame_last_cycle) begin
        frame_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      frame_cycle <= '0;
    end else if (frame_running) begin
      frame_cycle <= frame_cycle + 4'd1;
    end
  end

  // Abort on a link drop or an error response
  // Frames stop at once, and the sweep ends when the frame in flight has
  // finished and every AXI transaction has completed.
  assign error_event = sweep_active & (link_error | response_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_abort <= 1'b0;
    end else if (finish) begin
      sweep_abort <= 1'b0;
    end else if (error_event) begin
      sweep_abort <= 1'b1;
    end
  end

  // End the sweep
  // A normal end also waits until the halo transmitters have sent the whole
  // sweep, so that no transmitter is still on an old sweep when the enables
  // of the next one take effect.
  assign finish = sweep_active & ~settling & ~frame_running &
                  (sweep_abort ? transfers_idle :
                   ~frames_left & (ctl_idle == 4'hF) & writes_done & transmit_idle);
  assign error_end = finish & (sweep_abort | error_event);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_drop <= 1'b0;
    end else begin
      abort_drop <= error_end;
    end
  end

  // Keep the sweep flag apart from its copies
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
    end else if (accept) begin
      sweep_active <= 1'b1;
    end else if (finish) begin
      sweep_active <= 1'b0;
    end
  end

  // Copy the sweep flag for the root clock gates and the halo unit
  // Each copy is a flop of its own, placed near its loads, so that the flag's
  // net stays in the strip: the quarters' gates sit beside the quarters'
  // clock pins. The copies equal the flag in every cycle, and synthesis
  // would merge them with it, so each is kept.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_clock_enable <= '0;
      crossbar_clock_enable <= 1'b0;
      halo_sweep_active <= 1'b0;
    end else if (accept) begin
      quarter_clock_enable <= '1;
      crossbar_clock_enable <= 1'b1;
      halo_sweep_active <= 1'b1;
    end else if (finish) begin
      quarter_clock_enable <= '0;
      crossbar_clock_enable <= 1'b0;
      halo_sweep_active <= 1'b0;
    end
  end

  // Keep the status flags
  // Done is not set for a normal end that a newer request follows. An error
  // end has withdrawn that request and sets done, and a refused start sets
  // done again. Done clears when start falls or the next request is
  // accepted, error only at that accept. An error end in the cycle in which
  // start falls leaves done low, and the refused rise that follows sets it.
  // Busy is taken from the flags themselves, so that it falls in the cycle
  // in which done rises.
  assign status_busy = pending | sweep_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_error <= 1'b0;
    end else begin
      if (accept) begin
        status_done <= 1'b0;
        status_error <= 1'b0;
      end else if (finish) begin
        status_done <= (error_end | ~pending) & ~start_fall;
        status_error <= error_end;
      end else if (start_refused) begin
        status_done <= 1'b1;
      end else if (start_fall) begin
        status_done <= 1'b0;
      end
    end
  end

endmodule
