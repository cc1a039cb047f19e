Run 003: mutants and coverage
=============================

The first mutant run of the top stopped at its baseline: with no mutant on,
the workload run hung on its first AXI write on the RTL as Yosys reads it.
Yosys builds one net from ``s_axi_awvalid`` and ``s_axi_wvalid``, and
Verilator never woke it, because the bench wrote the inputs from class tasks.
The bench now hands the AXI inputs to the design through copies updated at the
falling core clock edge. The RTL was not changed.

The next run caught 22 of 30 in the draw over all modules (bar 26) and 15 of
20 in control logic (bar 14). Each survivor got a check in an existing run,
seen to fail on its own mutant.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control
     - Line coverage
     - Branch coverage
   * - ``tektite_cem``, before
     - 22 of 30
     - 15 of 20
     - not run
     - not run
   * - ``tektite_cem``, after
     - 27 of 30 (2 set aside)
     - 16 of 20
     - 99.89% (892 of 893)
     - 98.96% (379 of 383)
   * - ``cem_partition``, after
     - 29 of 30
     - 20 of 20
     - 100% (372 of 372)
     - 99.43% (175 of 176)

Survivors that remain, and why no port shows them:

* ``cem_partition.sv:75``, ``slot_drive_new_q`` without reset: the register
  is read only together with ``slot_valid_q``, which is reset.
* ``cem_detuning_acc.sv:55``, ``first_mode`` inverted: it differs only if a
  valid sweep starts at a mode other than 0, and every sweep starts at
  address 0.
* ``cem_field_engine.sv:119``, ``slot_valid`` inverted on an operand load: the
  drive table presents the slot's cavity in the cycles around every slot, so
  the operand is the same.
* ``cem_partition_ctrl.sv:88``, ``run_now || clear_now`` stuck at 1: a frame
  start never arrives in the middle of a sweep, and the free-running address
  is unused between sweeps.
* ``cem_async_fifo.sv:79``, ``wr_full`` stuck at 0: at the specified clock
  rates the drive FIFO never fills; during a core reset the flush blocks the
  write side after about four words.
* ``cem_capture.sv:107``, ``write_pending`` stuck at 0: it changes only a
  read in the one cycle after the last entry, which the bench's AXI timing
  cannot reach.
* ``cem_reset_sync.sv:12``, the core reset synchronizer's first stage stuck
  at 1: it moves the frame schedule by one cycle against the reset release,
  which the ports show only through the unspecified AXI and FIFO latencies.

These are listed as weaknesses of the bench, not as proofs.
