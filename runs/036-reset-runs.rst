Run 036: reset runs on release 1.2
==================================

The FIFOs' flush control (``cem_fifo_flush``) has no reset on its delay
line, its pending flag or its flush flag, and its peer synchronizer's reset
is tied off. In four-state simulation a first reset shorter than 12 cycles
of a FIFO's clock leaves that control unknown, and the stream through the
FIFO never starts. New bench runs show the fault before the RTL is changed.
They ran on the RTL and the hand-off netlists of release 1.2 (commit
69b1e41, the layouts of run 034), with four threads, at commit cd076ea.

.. list-table:: Reset runs on release 1.2
   :header-rows: 1

   * - Target
     - Run
     - Result
     - First error
   * - ``make reset-first``
     - ``first_reset_core``: core reset released after two converter cycles
     - FAIL
     - probe word of cavity 0, frame 1 never came (259,787 ns)
   * - ``make reset-first``
     - ``first_reset_conv``: converter reset released after two converter
       cycles
     - FAIL
     - probe word of cavity 0, frame 1 never came (259,877 ns)
   * - ``make reset-first``
     - ``first_reset_axi``: AXI reset released after four core cycles
     - PASS
     -
   * - ``make reset-first``
     - ``workload`` with a converter period of 10.01 ns
     - FAIL
     - probe word of cavity 0, frame 1 never came (259,886 ns)
   * - ``make reset-first``
     - ``workload`` at 10.5 ns
     - FAIL
     - the same (259,882 ns)
   * - ``make reset-first``
     - ``workload`` at 12 ns
     - FAIL
     - the same (259,880 ns)
   * - ``make reset-alone``
     - ``core_reset``, ``conv_reset``, ``axi_reset``: one domain reset in
       mid-traffic
     - PASS
     -
   * - ``make reset-alone``
     - ``core_reset_response``: a write and a read completed in the core
       keep their OKAY responses across a core reset
     - PASS
     -
   * - ``make reset-first-gates``
     - hand-off netlists of both levels from unknown state, first reset of
       2 core cycles
     - FAIL
     - ``probe_valid`` unknown (171.7 ns)
   * - ``make reset-first-gates``
     - the same with a first reset of 16 cycles, for reference
     - PASS
     -

The failing runs stay out of the bench list, ``make ci`` and the sign-off's
configuration, since they fail until the flush control gets a reset. The
runs of ``make reset-alone`` were each seen to fail once with a wrong
expected outcome in a scratch copy of the bench. ``first_reset_axi`` caught
a stretch loop without reset planted on the AXI side in a scratch copy of
the RTL, but not two simpler AXI reset mutants, because the slave falls back
to its idle state and ``axi_clk_out`` runs during the short reset, so it has
little power.

The sign-off's bench, coverage, mutants and gate simulation at both levels
(``signoff run ... --only bench,coverage,mutants,gatesim``) were rerun on
cd076ea, since the bench source changed. Every check passed, with the
figures of run 034: bench 12 of 12 and 14 of 14 items, mutants 29 of 30 and
20 of 20 (partition) and 29 of 30 and 17 of 20 (top), coverage of lines and
branches 100% and 99.4% (partition) and 99.9% and 99.0% (top), gate
simulation 18 of 18 and 20 of 20 items. The rest of the sign-off was not
rerun on this commit; no layout input changed.

What these runs do not cover:

- The sign-off's bench simulates in two states, where ``first_reset_core``
  passes, so only four-state runs show the fault.
- No run resets the core or the converter side while the drive FIFO holds
  words, so the specification's "both FIFOs are emptied" is checked for the
  probe FIFO and for words sent during the reset only.
- The bench's AXI protocol checks start 12 core cycles after the usual
  release, so the first-reset runs do not check the handshake outputs during
  or just after a short reset.
- The gate-level run makes no set-up writes, so it checks that the probe
  stream starts and is known, not its values.

The interface specification (Resets) still says that a shorter reset has
the same effect because the block stretches it, while the integration notes
(Resets) ask the chip for a first reset of at least 12 cycles of each clock.
The first holds only once the flush control has a reset.
