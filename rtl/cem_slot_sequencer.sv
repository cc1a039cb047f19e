// Frame counter, frame kinds, slots and the launch registers of the partitions.
module cem_slot_sequencer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_hold,           // synchronized core reset, active high
  // CONTROL
  input  logic              control_write,
  input  logic [2:0]        control_wdata,       // NOISE_EN, CLEAR, RUN
  input  logic              limit_write,
  input  logic [31:0]       limit_wdata,
  output logic              run,
  output logic              noise_enable,
  output logic              clear_busy,
  output logic              running,
  output logic              run_pending,
  output logic [31:0]       frame_limit,
  output logic [31:0]       frame_count,
  // FRAME
  output logic [7:0]        frame_cycle,
  output logic              frame_run,           // the current frame is a run frame
  output logic              noise_step,
  // DRIVE TABLE
  output logic              drive_read,
  output logic [3:0]        drive_read_cavity,
  input  logic              slot_valid,
  input  logic [3:0]        slot_cavity,
  input  logic              slot_new,
  input  logic [31:0]       slot_iq,
  // NOISE AND CONFIGURATION
  input  logic [3:0][15:0]  noise_sample,
  input  logic [3:0]        cfg_valid,
  input  logic              cfg_write,
  input  logic [11:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  // PARTITION LAUNCH REGISTERS
  output logic [3:0]        part_rst_n,
  output logic [3:0]        part_frame_start,
  output logic [3:0]        part_ctrl_run,
  output logic [3:0]        part_ctrl_clear,
  output logic [3:0]        part_slot_valid,
  output logic [3:0][1:0]   part_slot_cavity,
  output logic [3:0]        part_slot_drive_new,
  output logic [3:0][31:0]  part_slot_drive_iq,
  output logic [3:0][15:0]  part_noise_sample,
  output logic [3:0]        part_cfg_valid,
  output logic [3:0]        part_cfg_write,
  output logic [3:0][11:0]  part_cfg_addr,
  output logic [3:0][31:0]  part_cfg_wdata
);

  // The next frame's kind is decided at the end of this cycle, so that it
  // passes the sequencer and launch registers and reaches the partition
  // ports with frame_start in cycle 255.
  localparam logic [7:0] DECISION_CYCLE = 8'd253;

  logic decide;
  logic frame_end;
  logic clear_pending;
  logic run_requested;
  logic frame_clear;
  logic frame_noise;
  logic last_run;
  logic last_clear;
  logic run_ending;
  logic next_start;
  logic next_run;
  logic next_clear;
  logic next_noise;
  logic [3:0] next_slot_valid;
  logic [1:0] next_slot_cavity;
  logic next_slot_new;
  logic [31:0] next_slot_iq;

  // FRAME COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_cycle <= '0;
    else
      frame_cycle <= frame_cycle + 1'b1;
  end

  assign decide = frame_cycle == DECISION_CYCLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_end <= 1'b0;
    else
      frame_end <= frame_cycle == 8'd254;
  end

  // CONTROL AND FRAME KIND
  // A clear request goes first. A run request made meanwhile waits for the
  // decision taken during the clear frame. The limit counts down at the
  // decision, but RUN stays set until the last run frame starts, so that a
  // requested run never reads as ended before its frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      noise_enable <= 1'b0;
      clear_pending <= 1'b0;
      run_requested <= 1'b0;
      run_ending <= 1'b0;
      frame_limit <= '0;
      next_run <= 1'b0;
      next_clear <= 1'b0;
      next_noise <= 1'b0;
    end else begin
      if (decide) begin
        next_noise <= noise_enable;
        if (clear_pending) begin
          next_run <= 1'b0;
          next_clear <= 1'b1;
          clear_pending <= 1'b0;
        end else if (run) begin
          next_run <= 1'b1;
          next_clear <= 1'b0;
          if (frame_limit != '0) begin
            frame_limit <= frame_limit - 1'b1;
            run_ending <= frame_limit == 32'd1;
          end
        end else begin
          next_run <= 1'b0;
          next_clear <= 1'b0;
        end
      end

      if (frame_end && next_run)
        run_requested <= 1'b0;

      if (frame_end) begin
        run_ending <= 1'b0;
        if (run_ending)
          run <= 1'b0;
      end

      if (control_write) begin
        run_ending <= 1'b0;
        run <= control_wdata[0];
        noise_enable <= control_wdata[2];
        if (control_wdata[1])
          clear_pending <= 1'b1;
        if (control_wdata[0] && !run)
          run_requested <= 1'b1;
      end

      if (limit_write)
        frame_limit <= limit_wdata;
    end
  end

  // CURRENT AND LAST FRAME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_run <= 1'b0;
      frame_clear <= 1'b0;
      frame_noise <= 1'b0;
      last_run <= 1'b0;
      last_clear <= 1'b0;
      frame_count <= '0;
    end else if (frame_end) begin
      frame_run <= next_run;
      frame_clear <= next_clear;
      frame_noise <= next_noise;
      last_run <= frame_run;
      last_clear <= frame_clear;
      if (next_run)
        frame_count <= frame_count + 1'b1;
    end
  end

  // STATUS
  // The updates of a run or clear frame drain through cycle 6 of the next frame.
  assign running = frame_run || (last_run && frame_cycle <= 8'd6);
  assign clear_busy = clear_pending || next_clear || frame_clear || (last_clear && frame_cycle <= 8'd6);
  assign run_pending = run && run_requested;

  // NOISE STEP
  // The generators run three steps ahead of the frame cycle, because the
  // sample passes three registers before the partition port. From the
  // decision cycle on they therefore step for the next frame's kind.
  always_comb begin
    if (decide)
      noise_step = run && !clear_pending;
    else if (frame_cycle > DECISION_CYCLE)
      noise_step = next_run;
    else
      noise_step = frame_run;
  end

  // SLOT READ
  assign drive_read = frame_run && frame_cycle[3:0] == 4'd2;
  assign drive_read_cavity = frame_cycle[7:4];

  // SEQUENCER OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_start <= 1'b0;
      next_slot_valid <= '0;
    end else begin
      next_start <= decide;
      for (int part = 0; part < 4; part++)
        next_slot_valid[part] <= slot_valid && slot_cavity[3:2] == 2'(part);
    end
  end

  always_ff @(posedge clk) begin
    next_slot_cavity <= slot_cavity[1:0];
    next_slot_new <= slot_new;
    next_slot_iq <= slot_iq;
  end

  // LAUNCH REGISTERS
  // The partitions take the reset as a timed signal, so it is launched from
  // the synchronous reset level rather than from the asynchronous one.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++)
      part_rst_n[part] <= !core_hold;
  end

  // The partitions are released from a timed reset, so the launch valids
  // clear on an edge, never at the instant the core reset asserts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_frame_start <= '0;
      part_ctrl_run <= '0;
      part_ctrl_clear <= '0;
      part_slot_valid <= '0;
      part_cfg_valid <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        part_frame_start[part] <= next_start;
        part_ctrl_run[part] <= next_run;
        part_ctrl_clear[part] <= next_clear;
        part_slot_valid[part] <= next_slot_valid[part];
        part_cfg_valid[part] <= cfg_valid[part];
      end
    end
  end

  // Data launch registers load every cycle. Each partition reads them only
  // with their valid.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      part_slot_cavity[part] <= next_slot_cavity;
      part_slot_drive_new[part] <= next_slot_new;
      part_slot_drive_iq[part] <= next_slot_iq;
      part_noise_sample[part] <= frame_noise ? noise_sample[part] : 16'd0;
      part_cfg_write[part] <= cfg_write;
      part_cfg_addr[part] <= cfg_addr;
      part_cfg_wdata[part] <= cfg_wdata;
    end
  end

endmodule
