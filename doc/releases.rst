Releases
========

A release is one commit of main that a release run built again from nothing,
in a fresh clone with an empty build folder: ``make signoff``, ``make
views``, the routed partition's proof and the sign-off command with
``--release`` at both levels. The release's figures are those of that run,
and its record gives them. The verdicts below are the sign-off command's
last lines in the run, first in the full run and then under the release
bars.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - ``cem_partition``
     - ``tektite_cem``
     - Changes
   * - 1.0
     - be1fac3b76e14584d0a17802f1153bcff972aeb3
     - 026 (Run 026: release 1.0)
     - SIGNOFF PASS, and PASS under the release bars
     - SIGNOFF OPEN on the locked aspect-ratio goal alone, whose formula
       names figures that the sign-off does not measure, and FAIL under the
       release bars on the same goal
     - First release. The layouts of run 024 (estimation values with the
       kit's via resistance, the partition placed at 50% density) built
       again byte for byte, with the GDS fill by shape. The kit's density
       rules fail on TopMetal2 at both levels and on the top's Metal4 over
       the keep-out.
   * - 1.1
     - 98289eb7418dbfa0b2f6a522df528456129657e0
     - 028 (Run 028: release 1.1)
     - SIGNOFF PASS, and PASS under the release bars
     - SIGNOFF OPEN on the locked aspect-ratio goal alone, as in 1.0, and
       FAIL under the release bars on the same goal
     - The top's Metal4 fill keeps 0.45 um between shapes, so the density
       rules fail only on TopMetal2 (Run 027: Metal4 fill at the top). The
       bench gains the ``drive_slot_read`` run with ``make drive-slot``,
       and ``make antenna-strict`` is added. DEFs, netlists, Liberty, LEF,
       SPEF and SDC files are byte for byte those of 1.0.
   * - 1.2
     - 69b1e41f0f84bc6253900767a19e89f42603b7c9
     - 034 (Run 034: release 1.2)
     - SIGNOFF PASS, and PASS under the release bars
     - SIGNOFF PASS, and PASS under the release bars
     - The lock's aspect goal names the die's width and height. Release
       table and ``make release-tags``; the tree repair in a hook under
       ``tools/``; hand-off models the worse of the views' and the
       sign-off's extraction, 5 ps further out, with ``make
       liberty-compare`` in ``make signoff``; one reset rule per port and
       mode, with ``make reset-sync``; one set of partition port budgets, with least delays -0.5 ns
       in and -0.6 ns out; both levels laid out again: the top's edge rows
       blocked, placement regions dropped before the tree, top estimation
       values refitted, clock ports without port buffers (Runs 029 to 033).
       RTL unchanged since 1.0.
   * - 1.3
     - aae31a72387259632aee4c0c2cdcafc2e69f8db9
     - 037 (Run 037: release 1.3, the flush control's reset as an ECO on the routed top)
     - SIGNOFF PASS, and PASS under the release bars
     - SIGNOFF PASS, and PASS under the release bars, with the ``frozen``
       check of the ECO's own configuration
     - A functional ECO on release 1.2's routed top: each dual-clock FIFO's
       flush flag is set by its side's reset and its stretch takes a known
       state from the other side's flag, so a first reset of any length that
       the reset rule allows starts the streams (design review row 25). The
       RTL change is a patch in ``eco/`` that make applies to a copy; the
       frozen RTL and layout scripts rebuild release 1.2's databases. 71
       cells added in the fill, no start cell moved, resized or removed; the
       partition's hand-off set is release 1.2's. The top's LEF is
       unchanged, but its Liberty port arcs moved (``drive_iq`` by up to
       28 ps), so ``make eco-views-compare`` fails and ``make signoff`` ends
       with exit 2.
   * - 1.4
     - 7be86fa4c530b15fcbeb0304aeb7f666b7feb7f3
     - 042 (Run 042: release 1.4)
     - SIGNOFF PASS, and PASS under the release bars
     - SIGNOFF PASS, and PASS under the release bars
     - The top laid out again from ``rtl/``, which now holds release 1.3's
       flush-control fix; the ECO stage leaves main. The top's FIFO
       memories and drive table load through clock gates (``make
       gating-equiv``), its constant nets are split among tie cells before
       placement (no buffer on a constant net), and its wire estimate is
       refitted. Power, sign-off's workload at the typical corner: top
       level 27.812 to 17.625 mW (-36.6%), block 51.632 to 41.445 mW, each
       partition 5.955 mW as before. Top's standard cells: 20,141 cells and
       425,359 um2 to 16,578 cells and 395,145 um2. The partition's hand-off
       set is release 1.2's (``make partition-unchanged``); the top's LEF
       outline and pins and its Liberty arc kinds equal release 1.3's
       (``make views-compare``), their values and index points move.
       ``make signoff`` ends with exit 0.
   * - 1.5
     - 7c1da67d1c547aba2aa8f5eb47f9dbf8d32e31cf
     - 045 (Run 045: release 1.5)
     - SIGNOFF PASS, and PASS under the release bars
     - SIGNOFF PASS, and PASS under the release bars
     - Reset repairs in the top's RTL, and the top laid out again (Run 044:
       reset repairs at the top). The AXI slave drops ``READY`` as the core
       reset asserts; a converter or core reset empties both FIFOs also
       while the other side's clock is stopped; registers that another
       domain samples load only on conditions that a reset changes at a
       clock edge (``make reset-enables``); ``RUN`` clears at the start of
       the last limited run frame. Five new bench runs. Power: top level
       17.625 to 18.370 mW, block 41.445 to 41.779 mW; top's standard cells
       16,578 to 16,611 cells, 395,145 to 398,061 um2. The partition's
       hand-off set is release 1.2's; the top's LEF outline and pins and
       its Liberty arc kinds equal release 1.3's. ``make signoff`` ends with
       exit 0. Known fault, found after the release run: a converter reset
       that follows a short core reset by about its flush can leave the
       drive FIFO's pointers apart (design review row 36, ``make
       flush-overlap``).
   * - 1.6
     - 8b9feb3d6f6c0778d6bf462c9244c2c94b6b2c07
     - 048 (Run 048: release 1.6)
     - SIGNOFF PASS, and PASS under the release bars
     - SIGNOFF PASS, and PASS under the release bars
     - Three reset faults of release 1.5 mended in the top's RTL, and the top
       laid out again (Run 047: resets, second pass). A converter reset
       during a ``core_clk`` stop empties the drive FIFO also of words that
       the core side had seen; overlapping resets of both domains leave both
       FIFOs empty with their pointers together, which mends release 1.5's
       known fault; a write whose ``READY`` a reset clears before the accept
       edge never reaches the core. Four new bench runs, new checks in
       ``axi_reset``, ``conv_reset`` and ``short_resets``, and ``make
       fifo-chains``. Power: top level 18.370 to 19.530 mW, block 41.779 to
       42.939 mW; top's standard cells 16,611 to 16,936 cells, 398,061 to
       405,798 um2. The partition's hand-off set is release 1.2's; the top's
       LEF outline and pins and its Liberty arc kinds equal release 1.3's.
       ``make signoff`` ends with exit 0.

The commits are given in full, so that they stay unambiguous as the history
grows. A release's row is added with the record of its release run, and
never before.

Tags
----

Each release has two tags on its commit: ``vX.Y`` for the block and
``flow-X.Y`` for the flow that the next block takes (Implementation flow,
What the next block takes). Tags travel only with a clone that has them, so
they are made from the table above, in any clone, by:

.. code-block:: sh

    make release-tags

The command reads the table, checks that every commit is in the clone and
then creates the tags that are missing. Tags are lightweight, so that every
clone gets the same tags and no tagger name or date is needed. A tag that
already names the same commit is left as it is.

The command never moves a tag. If ``vX.Y`` or ``flow-X.Y`` exists on
another commit, it reports both commits and fails before it creates any
tag, and the tag must be looked at and deleted by hand. It also fails
without creating a tag on a row that it can't read (a wrong number of
cells, a release that is not a number such as ``1.2``, a commit that is not
7 to 40 hex digits, a release given twice), on a commit that the clone does
not have (a shallow clone, say), and on a table with no release.

``python3 scripts/release_tags.py --dry-run doc/releases.rst`` makes the
same checks and lists the tags without creating them. The tags stay in the
clone where they were made until they are pushed.

Building an earlier release
---------------------------

A release builds again from its own commit, with the scripts that it had.
Release 1.3 is release 1.2's layout with an ECO on the routed top, and its
ECO stage, patch and targets stand only in its commit:

.. code-block:: sh

    git clone REPOSITORY tektite-1.3 && cd tektite-1.3
    make release-tags
    git checkout v1.3
    make signoff
    make views

``make signoff`` there rebuilds release 1.2's databases, applies the ECO
(``build/eco/layout/tektite_cem/``) and signs off the ECO'd top with
``signoff/tektite_cem_eco.toml``; it ends with exit 2 on its own view
comparison, as its row says. Its hand-off set is in ``build/views/``.
The same works for every row of the table, in a clone of its own, since a
build folder holds one release; from release 1.4 on, main's own ``make
signoff`` builds the release from ``rtl/`` with no ECO.
