// Capture of one cavity's probe word and detuning into two trace buffers.
module cem_capture (
  input  logic        clk,
  input  logic        rst_n,
  // CONTROL
  input  logic        start,
  input  logic [3:0]  start_cavity,
  input  logic [7:0]  start_interval,   // run frames between entries, minus one
  output logic        active,
  output logic        done,
  output logic        busy,             // active or still writing
  output logic [8:0]  entries,
  // FRAME
  input  logic [7:0]  frame_cycle,
  input  logic        frame_run,
  input  logic [31:0] frame_count,
  // CAVITY WORD
  input  logic        word_valid,
  input  logic [3:0]  word_cavity,
  input  logic [31:0] word_iq,
  input  logic [23:0] word_detuning,
  // BUFFER READ
  input  logic        read_valid,
  input  logic        read_detuning,
  input  logic [7:0]  read_entry,
  output logic        read_data_valid,
  output logic [63:0] read_data
);

  logic [3:0]  cavity;
  logic [7:0]  interval;
  logic [7:0]  skip;
  logic        capture_frame;
  logic        write_pending;
  logic [7:0]  write_entry;
  logic [63:0] write_probe;
  logic [63:0] write_detuning;
  logic        take;
  logic        probe_enable;
  logic        detuning_enable;
  logic [7:0]  buffer_addr;
  logic [63:0] probe_rdata;
  logic [63:0] detuning_rdata;
  logic [63:0] probe_captured;
  logic [63:0] detuning_captured;
  logic        probe_read;
  logic        detuning_read;
  logic        read_returned;
  logic        read_returned_detuning;

  // ENTRY SCHEDULE
  assign take = active && capture_frame && word_valid && word_cavity == cavity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      entries <= '0;
      cavity <= '0;
      interval <= '0;
      skip <= '0;
      capture_frame <= 1'b0;
    end else begin
      if (start && !active) begin
        active <= 1'b1;
        done <= 1'b0;
        entries <= '0;
        cavity <= start_cavity;
        interval <= start_interval;
        skip <= '0;
        capture_frame <= 1'b0;
      end else begin
        if (frame_cycle == 8'd0) begin
          if (frame_run && skip == 8'd0) begin
            capture_frame <= 1'b1;
            skip <= interval;
          end else begin
            capture_frame <= 1'b0;
            if (frame_run)
              skip <= skip - 1'b1;
          end
        end
        if (take) begin
          entries <= entries + 1'b1;
          if (entries == 9'd255) begin
            active <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_pending <= 1'b0;
    else
      write_pending <= take;
  end

  always_ff @(posedge clk) begin
    write_entry <= entries[7:0];
    write_probe <= {frame_count, word_iq};
    write_detuning <= {frame_count, 8'h00, word_detuning};
  end

  assign busy = active | write_pending;

  // TRACE BUFFERS
  // Writes happen only while a capture is active and reads only while none
  // is, so the two never meet on the single port.
  assign probe_enable = write_pending | (read_valid & ~read_detuning);
  assign detuning_enable = write_pending | (read_valid & read_detuning);
  assign buffer_addr = write_pending ? write_entry : read_entry;

  cem_sram_1p_256x64 u_capture_probe (
    .clk   (clk),
    .enable(probe_enable),
    .write (write_pending),
    .addr  (buffer_addr),
    .wdata (write_probe),
    .rdata (probe_rdata)
  );

  cem_sram_1p_256x64 u_capture_detuning (
    .clk   (clk),
    .enable(detuning_enable),
    .write (write_pending),
    .addr  (buffer_addr),
    .wdata (write_detuning),
    .rdata (detuning_rdata)
  );

  // READ DATA, CAPTURED AT THE MACRO PINS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_read <= 1'b0;
      detuning_read <= 1'b0;
      read_returned <= 1'b0;
      read_returned_detuning <= 1'b0;
    end else begin
      probe_read <= read_valid & ~read_detuning;
      detuning_read <= read_valid & read_detuning;
      read_returned <= probe_read | detuning_read;
      read_returned_detuning <= detuning_read;
    end
  end

  always_ff @(posedge clk) begin
    probe_captured <= probe_rdata;
    detuning_captured <= detuning_rdata;
  end

  assign read_data_valid = read_returned;
  assign read_data = read_returned_detuning ? detuning_captured : probe_captured;

endmodule
