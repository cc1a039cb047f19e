Run 010: full sign-off of both levels
=====================================

Both levels were built from a clean build folder at commit 0dbbc2d
(``make THREADS=8 tech synth layout``, 2 min 22 s, figures equal to run 009),
and the sign-off command ran on the partition and then on the top, each in
full and with ``--record``. The kit's extra DRC rules are off in these runs
(``[decks] extra_rules = false``), as in a release of over 10,000 cells. They
ran apart on the same partition GDS with a copy of the configuration that
turns them on (``--only drc``): PASS, 3 of 3 items, in 2,133 s.

``cem_partition``
-----------------

The first full run, at commit 150e65f on the layout of run 008, failed
gatesim in every run from random and all-ones starts::

    fail synth/test=workload: fails from seed2, ones: %Error: tektite_cem.sv:598:
      Assertion failed in tektite_cem_tb.dut.gen_latency[15]

The latency assertion fired at 4 ns, before the synchronized hold was known.
It is now also disabled by the core reset port (commit 2fe9f94, the only RTL
change since W was set). A gatesim run then passed 18 of 18, and the full run
at 0dbbc2d gave::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=1.0638 hold_slack_ns=0.12383 power_mw=5.8583
    SIGNOFF PASS cem_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

``tektite_cem``
---------------

The first full run failed only the structure check::

    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
      s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]

The interface ignores address bits [1:0], because AXI4-Lite carries byte
addresses and every register is 32 bits, so the four bits are listed under
``[[allow]]`` with that reason. Every other check passed in that run (setup
+1.122 ns, hold +0.115 ns, levels against the partition's run). The second
full run gave::

    PASS  structure    7 of 7 items passed
    PASS  levels       1 of 1 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=1.1219 hold_slack_ns=0.11474 power_mw=51.909
    SIGNOFF PASS tektite_cem: 30 passed; not applicable: frozen, rebuilt, faults, record

``make ir-split`` on both runs gives 0.057% and 0.246% of drop, 0.302% together
(limits 1.5% a level, 3%).


.. list-table::
   :header-rows: 1

   * - Figure
     - ``cem_partition``
     - ``tektite_cem``
   * - setup slack, slow corner (ns)
     - +1.064
     - +1.122
   * - hold slack, fast corner (ns)
     - +0.124
     - +0.115
   * - power (mW)
     - 5.86
     - 51.9 (the partitions counted with their own runs)
   * - static IR drop (%)
     - 0.057
     - 0.246
   * - clock skew (ns)
     - 0.111
     - 0.321

Not checked by these runs: the density rules of the kit's deck (not set), and
the top's global route still ends with 97 tracks of overflow (run 009), which
detailed routing cleared with no violation.

``make signoff`` from a clean clone
-----------------------------------

``make signoff`` ran in a clean clone of commit cb0f838 with an empty HOME
(25 min). ``cem_partition`` gave SIGNOFF PASS, with its record check 15 of 15
against ``runs/signoff.csv``. ``tektite_cem`` passed 29 checks and failed only
the record check, because that commit did not yet hold the top's figures in
``runs/signoff.csv`` (they came with commit 1991d28); the run's figures are
equal to them. Every project check passed: scan-shift, reset-xcheck,
flat-timing, flow-margins, flow-correlation, skew-insertion, ir-split, latency
and check-floorplan.

The top's sign-off then ran again in the same clone at commit 1038161, whose
``runs/signoff.csv`` holds the top's figures: SIGNOFF PASS, 30 checks, with
the record check 16 of 16.
