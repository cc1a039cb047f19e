Run 049: capture starts during runs
===================================

The ``capture`` run started every capture while no run frame was in
progress, so a fault that sets the entry flag at ``START`` in place of
clearing it passed every run. With that fault, a start that takes effect
during a run frame, before the selected cavity's slot, writes entry 0 in
that same frame. The interface (Capture) states that entries are written
from the first run frame whose frame cycle 0 begins at or after the edge at
which ``START`` takes effect.

``capture`` now goes on after its full-buffer capture with starts timed to
a core edge during runs (commit 0ed61ac). The bench presents the write of
``CAPTURE_CONTROL`` so that it acts in a chosen core cycle, and each case
follows a core reset of its own, so ``FRAME_COUNT`` starts again at 1:

- eight starts in run frame 2 of a four-frame run, one entry per run frame,
  taking effect at frame cycles 60 (cavity 9, before its slot), 67 (cavity
  4, just after it), 207 and 208 (cavity 12, the cycle before its entry and
  the entry's own), 254 (cavity 15), 255 (cavity 3), and cycles 0 and 1 of
  frame 3 (cavities 7 and 0);
- a start in cycle 40 of the last run frame of a run, every second run frame
  (cavity 10), which must write nothing until the next run and then write in
  its run frames 3 and 5, since the idle frames are not counted.

Each case reads ``CAPTURE_STATUS`` in the cycle of each frame's entry (one
cycle later where reads act in odd cycles), and after a core reset, which
ends the capture and keeps the buffers, reads every entry of both buffers
against the frame number, the probe word on the stream and the model's
detuning.

On the fault, applied to a copy of the RTL, ``capture`` fails in six of the
nine cases (frame cycles 60, 67, 207, 254, cycle 1 of frame 3 and the last
run frame), for example::

    BENCH ERROR at 1238083.751 ns: START in cycle 60 of run frame 2, cavity 9: CAPTURE_STATUS read in cycle 160 of run frame 2: response 00 data 00010001, expected 00000001
    BENCH ERROR at 1243952.147 ns: START in cycle 60 of run frame 2, cavity 9: probe entry 0 holds frame 2 word ff340164, expected frame 3 word ff230127

At frame cycles 208 and 255 and at cycle 0 of frame 3 the fault changes
nothing, because no word of the selected cavity comes before the flag is
decided again at the end of the next frame cycle 0.

Run 049 is ``make THREADS=8 signoff`` and then ``make THREADS=8 views`` in a
fresh clone of 0ed61ac, with an empty build folder and a home folder of its
own. The RTL, constraints and flow are release 1.6's.

Verdicts
--------

- ``cem_partition`` and ``tektite_cem``: SIGNOFF PASS (30 and 31 passed)
  in the full runs with the lock and record checks and under
  ``--release``. The top's bench passed its 12 runs and its gate-level runs
  all 24 (each run on the synthesised and the final netlist)::

      PASS  bench        16 of 16 items passed, 75 s
      PASS  gatesim      24 of 24 items passed, 243 s
      PASS  mutants      2 of 2 items passed, 670 s

- ``make signoff`` ended with exit 2 after 4,246 s, because the reach task
  of ``make flush-fault`` ran into its 10-minute time-out while it searched
  step 76, where run 047 had found the cover after about 5 minutes. Every
  other project check passed, with the same figures as run 048, and ``make
  views`` passed.
- The machine of run 049 took about twice as long (``make signoff`` 4,246 s
  against run 048's 2,069 s), and the reach task's time varies with the
  host's load, so each task of ``make flush-fault`` now has 30 minutes
  (commit 9c50b25). ``make flush-fault`` of 9c50b25 in run 049's clone then
  passed every task, reach in 418 s (control, fifo, short, drive and probe
  in 3 to 14 s each).
- Run 050 is the same two commands in a fresh clone of 82b03d7, which
  holds 9c50b25: ``make signoff`` ended with exit 0 after 4,547 s, SIGNOFF
  PASS at both levels in full runs and under ``--release``, every project
  check passed (flush-fault reach in 782 s, so the 10-minute time-out would
  have failed again), ``make views`` passed, and both final DEFs are byte
  for byte those of run 049.
- The final DEFs could not be compared with run 048's, whose build is not
  on this machine. Every sign-off figure of the layouts equals run 048's,
  and the partition's hand-off set equals release 1.2's.

Figures
-------

.. list-table:: Run 048 (release 1.6) against run 049
   :header-rows: 1

   * - Figure
     - Run 048
     - Run 049
   * - sign-off bench, top (12 runs and 4 checks)
     - 16 of 16, 40 s
     - 16 of 16, 75 s
   * - gate-level runs, top (synthesised and final netlists)
     - 24 of 24, 123 s
     - 24 of 24, 243 s
   * - mutants, top (all / control)
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - coverage, lines / branches
     - 99.9% / 99.0%
     - 99.9% / 99.0%
   * - setup / hold, top
     - +1.034 / +0.134 ns
     - +1.034 / +0.134 ns
   * - block power
     - 42.939 mW
     - 42.939 mW

The times come from two machines of different speed. The survivors are those of run 048 (3, 9, 30 and control 101, 105, 107).
The added cases kill no further mutant of the sign-off's draw.

What is not covered
-------------------

- No capture started during a run is run to 256 entries, so the end of a
  capture and the done bit are checked only for a start before the run.
- A start at the edge from an idle frame into the first run frame is not
  run.
- A start during an unbroken run with an interval above one frame is not
  run; only the last-frame case uses two.
- Where reads act in odd cycles they come one cycle after the entry's, so
  the count's first cycle is pinned exactly only in the even-cycle cases.
- The detuning words are equal from run frame 2 on in these cases, so the
  detuning buffer's low words do not tell frames apart; the frame numbers
  and the probe words do.
