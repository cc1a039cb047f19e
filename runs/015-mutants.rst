Run 015: tests for the surviving mutants
========================================

Run 003 left seven mutants alive in the top's draw. Three of them change
what a port shows in some cycle that the bench never reached, so each got a
test there. The RTL did not change, and the draw is the same before and
after (the sign-off's default seed; the listings of mutants are identical).

New tests
---------

- Capture buffer read in the cycle of the last entry (``write_pending`` stuck
  at 0 in ``cem_capture``). The interface specification now gives that cycle
  (frame cycle 16 + 16c) and the cycle in which an AXI read acts. The capture
  run starts with a core reset alone, released on the other phase of the AXI
  clock, so that its reads land in even frame cycles, and aims one buffer read
  at the last entry's cycle, expecting ``SLVERR`` with data 0.
- Frame phase after a core reset (the core reset synchronizer's first stage
  stuck at 1). The interface specification now says that frame cycle 0 of the
  first frame begins at the second rising edge of ``core_clk`` after
  ``core_rst_n`` rises. Every phase that writes RUN reads STATUS in the cycle
  before its first run frame or in that frame's first cycle, whichever the
  AXI clock's phase allows.
- Drive FIFO full with its read side held (``wr_full`` stuck at 0 in
  ``cem_async_fifo``). The FIFO can't fill while both clocks run, so the
  ``drive_order`` run pauses ``core_clk`` for 60 cycles and sends 24 words.
  The interface specification now says that the FIFO keeps the first 16 words
  and drops the rest, and the run checks the next two run frames and the
  overrun count.

Each check was seen to fail on its own mutant, in scratch copies of the RTL:

.. code-block:: text

    capture buffer read in the cycle of the last entry: response 00 data be8a34db
    STATUS read -1 cycles from the first run frame's start: running 1
    probe word of cavity 0, frame 16: expected 1f2dfe25, seen 1d42fde0

.. list-table:: Mutants caught (sign-off mutant check, same draw)
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, after
     - Control, before
     - Control, after
   * - ``tektite_cem``
     - 27 of 30 (2 set aside)
     - 29 of 30
     - 16 of 20
     - 17 of 20
   * - ``cem_partition``
     - 29 of 30
     - 29 of 30
     - 20 of 20
     - 20 of 20

Survivors that no port shows
----------------------------

- ``cem_detuning_acc.sv:55``, ``first_mode`` inverted: ``sweep_complete`` is
  read only at mode 63, where it is 1 in both designs, because every run
  frame's sweep is valid from address 0 to 255 and no other frame has valid
  reads. They differ only if valid reads began partway through a cavity,
  which no frame start or reset allows.
- ``cem_field_engine.sv:119``, ``slot_valid`` inverted on ``operand1_a``: the
  operand takes ``coupling[slot_cavity]`` one cycle early. ``slot_cavity``
  already holds the slot's cavity around every slot, COUPLING can't be
  written while running, and the later slot phases load their own values.
- ``cem_partition_ctrl.sv:88``, ``run_now || clear_now`` stuck at 1:
  ``clear_active`` reloads the 0 it already holds, and ``next_address`` counts
  freely between sweeps, but the frame start forces the address to 0 and the
  address is used only inside run and clear frames.
- In the partition's draw, ``cem_partition.sv:202``, ``!cfg_write`` stuck at
  0: a write response then carries the addressed word on ``cfg_rdata``. The
  top drops the data of a write response, and the partition is tested only
  through the top, so no top port sees it.

Weaknesses
----------

- Only the capture run checks the late side of the frame phase.
- The timed reads depend on the ARREADY delay measured on an idle read just
  before them; if it changes, the run fails rather than passing.
- The bench never sends a drive word that reaches the table in its slot's
  read cycle or just before it, so that rule of the interface specification
  is unchecked.
- With a frame limit of 1, RUN clears at the end of frame cycle 253 rather
  than at the frame's start, and CONTROL.RUN reads 0 in cycles 254 and 255;
  the interface specification does not say so.
