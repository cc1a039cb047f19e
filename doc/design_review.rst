Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
and a second time later from the requirements and the plan alone. Each row is
a fault shown with a concrete case. Rows 14 to 16 were found while the
specification was written, rows 17 to 23 in a reading of release 1.1, row
24 in run 032, which missed a clock target, row 25 in the reset runs of
run 036, rows 26 to 33 in the power and area breakdown of release 1.3
and the layouts of release 1.4 (run 041), rows 34 and 35 in a reading of
release 1.4's resets and status (run 044), row 36 in a search for a run
that kills a surviving mutant (run 046), and rows 37 and 38 in reset cases
run against release 1.5 (run 047). The last column names the bench run (``+test=``), model test, check or flow
run that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The detuning sum of 64 terms of x[31:8] needs 30 bits. With every mode
       of a cavity at 2^25 the 64th add wraps to -2^23 and the field engine
       sees the detuning change sign.
     - serious
     - Add the top 18 bits of the state, sign-extended to 24 bits. The 64
       terms then lie in [-2^23, 2^23 - 64], still one 24-bit add with its
       clear.
     - bench ``detuning_limits``, against the model
   * - 2
     - A drive FIFO read in slot order blocks at its head. Words sent as 0, 8,
       1, 9 are used two per frame and the FIFO overflows in the third frame;
       a controller 0.46% fast fills it in about 217 frames.
     - serious
     - The FIFO is drained every core cycle into a drive table of one word per
       cavity with a new flag. The newest word wins and overruns are counted.
     - bench ``drive_order`` (shuffled order, faster and slower controllers)
   * - 3
     - Writing port B every cycle while running: after a clear, a restart
       writes seven stale states (addresses 249 to 255), and a halt strands
       seven updates.
     - serious
     - A valid bit and the address travel M0 to M7 and gate the write and the
       accumulator. Run, halt and clear take effect at a frame start, and the
       pipeline drains in the first seven cycles of the next frame.
     - bench ``halt_clear_run``, all 512 states and the detuning against the
       model
   * - 4
     - A coefficient write is accepted and the core reset pulses before
       ``BVALID``. With the slave reset by the core reset and the AXI clock
       stopped, the master waits forever.
     - serious
     - The slave's handshake is reset by the AXI reset alone, and the
       divider runs through a core reset. The core reset clears ``AWREADY``
       and ``ARREADY`` as it asserts, the slave accepts nothing until the
       core is out of reset, and an accepted access completes with
       ``SLVERR``.
     - bench ``core_reset`` (with ``core_reset_ready``)
   * - 5
     - A state read leaves the slave, the AXI reset pulses, and the next read's
       response carries the first read's data.
     - serious
     - A core-domain flag marks an access in flight. After an AXI reset no new
       access is accepted until it clears, and a response with no access
       outstanding is dropped.
     - bench ``axi_reset``, back-to-back reads checked by value
   * - 6
     - With V' = V (1 - a + j Dw) the step gains (1 - a)^2 + Dw^2. At a loaded
       Q of 3e7 the bandwidth is 27% low at 1 kHz, and above about 1.9 kHz an
       undriven cavity grows.
     - serious
     - The real coefficient is a + Dw^2/2, with Dw^2 formed once per cavity
       per frame.
     - model test of the free decay at 0, 1 and 3 kHz; bench ``workload``
       against the model
   * - 7
     - Partition 0 lies wholly beside the keep-out. Its 206 ports need 66% of
       the Metal2 and Metal4 tracks of a 75 um corridor, which also held about
       12,000 um2 of its registers.
     - serious
     - A 157 um corridor holds wires only, with no rows but a strip for the
       antenna cells at partition 0's inputs; the repeaters stand in the
       column. Partition 0 is turned MX so its pins face north, and its
       registers and noise generator sit in the column above partition 1's,
       up to 900 um of wire from its pins, within port budgets of 2.2 ns.
     - floorplan check script (corridor, pin sides); the top's global-route
       congestion map; flat timing of each partition's port paths
   * - 8
     - Turned R90, the capture SRAMs' Metal4 supply bars run parallel to the
       Metal5 straps, so no strap crosses their 73 um VDDARRAY band.
     - serious
     - A macro grid for the capture SRAMs reaches Metal4 from TopMetal1 straps
       placed over each supply band.
     - the flow's unconnected-supply check in CI; sign-off grid and macros
   * - 9
     - An AXI state read while halted can meet the clear sweep's port B write
       to the same address, and the macro has no conflict handling.
     - minor
     - State accesses return ``SLVERR`` during a clear frame, and ``STATUS``
       shows clear busy.
     - bench ``halt_clear_run``
   * - 10
     - With slots at D0 + 64p + 16l inside the cavities' own mode sweeps, some
       modes use the previous power and some the new, and one added pipeline
       register moves cavity 4's detuning by a frame.
     - minor
     - Every cavity's detuning and power are copied into snapshots at one
       fixed frame cycle, and updates read only the snapshots.
     - bench ``workload``, bit-exact against the model
   * - 11
     - A 100 Hz mode with Q = 100, force on x and the detuning read from x:
       the static displacement is 4.8 gP against 850 gP read from y, about
       180 times too small, so slow field changes give a velocity-like
       response that no choice of g corrects.
     - serious
     - The accumulator reads y. The force and the noise stay on x.
     - model test of the static detuning and the resonant gain against the
       analytic second-order response
   * - 12
     - The AXI reset asserts just before a core clock edge while a request
       sits in AXI flops that the core samples: the flops clear at different
       times and the core can take a valid with a partly cleared address. Or
       the converter reset clears the drive FIFO's write pointer while the core
       samples it, and a mixed word enters the table.
     - serious
     - Registers and memory words that another domain samples have no
       asynchronous clear and load only on conditions held in registers
       without one, so a reset changes them only at a clock edge. The
       receiving domain first sees a synchronized copy of the other
       domain's reset and blocks its side of the crossing.
     - bench ``axi_reset`` (with ``reset_in_access``), ``conv_reset`` and
       ``core_reset``; ``make reset-enables``; sign-off crossings
   * - 13
     - Halted, a clear starts at frame cycle 100 and run is written a few
       cycles later. A 256-cycle sweep ends at cycle 99 of the next frame, but
       run starts at that frame's start, so the sweep and the mode engine
       both write port B for 93 cycles.
     - serious
     - The clear is a kind of frame that runs through the same pipeline as the
       updates, frame-aligned. A run request waits for the frame start after
       the clear frame.
     - bench ``halt_clear_run`` (clear immediately followed by run)
   * - 14
     - A snapshot at one frame cycle cannot follow a sum of the written
       states. The last cavity's sum is complete at cycle 7 of the next frame
       (M7 plus the hold register), but the next sweep reads the power in M3
       from cycle 3, so either cavity 3's detuning is a frame older than the
       others' or the first modes of cavity 0 read the old power.
     - serious
     - The accumulator sums y as it is read in M2. The sum of a frame is the
       sum of the states written by the previous frame, the last hold
       register is loaded in cycle 257, and the snapshot is taken at the end
       of cycle 2.
     - bench ``workload`` and ``halt_clear_run``, snapshots read against the
       model
   * - 15
     - A clear sweep that starts at any cycle meets the drain of the last run
       frame, which writes addresses 249 to 255 through port B in cycles 0 to
       6 of the next frame.
     - serious
     - The clear frame writes through M7 of the same pipeline, so its writes
       follow the drain in order.
     - bench ``halt_clear_run``
   * - 16
     - If the noise generators run freely, the sample that a mode update uses
       depends on the cycle in which run was set, and no bench can be
       bit-exact with noise on.
     - minor
     - Each generator steps once per cycle of a run frame only, so the update
       of address a in run frame j uses sample 256 j + a + 1.
     - bench ``workload`` with noise on, against the model
   * - 17
     - The top's locked aspect goal names ``width_um / height_um``, figures
       that the sign-off does not measure, so the goal can't be judged and
       releases 1.0 and 1.1 stay SIGNOFF OPEN at the top although the die is
       1.495 wide to tall.
     - serious
     - The locked limits name ``die_width_um / die_height_um``, and the
       pending list is empty.
     - sign-off ``goals`` and ``record`` of the top, release 1.2 (Releases)
   * - 18
     - A checkout of main carries no tags, so the tags ``v1.1`` and
       ``flow-1.1`` that the README named can't be found by the team that
       takes the block or the flow.
     - minor
     - The release table (Releases) gives each release's commit, run and
       verdicts, and ``make release-tags`` makes the tags from it in any
       clone. The documents cite commits.
     - ``make release-tags`` in a scratch clone, which fails on a moved tag,
       a missing commit or an unread row
   * - 19
     - ``flow/cts.tcl`` calls the router's own repair of the built tree,
       which OpenROAD does not have, so the layout's scripts do not keep to
       OpenROAD's commands.
     - minor
     - The clock-tree stage sources a hook under ``tools/`` when the make
       include names one.
     - Run 031 (routed DEFs byte-identical to release 1.1)
   * - 20
     - On the sign-off's extraction the top's fast model asks 83 ps less hold
       of ``scan_in`` and 45 ps less of the AXI inputs than flat timing, more
       than the chip's 50 ps of hold uncertainty.
     - serious
     - Each model of both levels is the worse of a write on the views'
       extraction and one on the sign-off's, 5 ps further out (2 ps until
       run 033).
     - ``make liberty-compare`` in ``make signoff`` (Run 029), which fails on
       the release 1.1 models
   * - 21
     - The integration notes said that each reset may be asserted at any time
       and also that each reset pin must switch within a bound after its
       clock's edge. The functional constraints referred the pins to their
       clocks and bounded them by 5 ns that ignored clock latency, which left
       about 2.9 ns, and the shift constraints excepted 11,406 endpoints of
       ``core_rst_n``.
     - serious
     - One rule per pin and mode (Integration notes, Resets). In ``func`` the
       pins are asynchronous, bounded as a plain 5 ns delay to their two
       synchronizers, and in ``shift`` they are timed like the scan data with
       no exception. The specification (Reset timing) says what each
       exception covers and why it is safe.
     - ``make reset-sync`` (in CI, fails on a one-flop synchronizer) and
       ``make reset-paths`` (Run 030)
   * - 22
     - The partition's port budgets stood as 0.1 / 1.5 ns in the sign-off
       configuration and 2.2 ns in the constraints, and least delays of 0.1
       and 0.0 ns left the 0.5 ns clock spread between partition and top
       registers uncovered on the hold side.
     - serious
     - The specification (Port budgets) derives the figures once, at least
       -0.5 ns in and -0.6 ns out and at most 2.2 ns, and every other file
       cites it. The partition's layout repairs hold against them in both
       modes.
     - partition sign-off and ``make flat-timing`` (Run 030)
   * - 23
     - The README ran to about 11,000 characters, and notes on density and
       on the build folder were stale.
     - minor
     - The README keeps its opening, picture, status and targets and gives
       each open item a line or two with a pointer. The notes are corrected.
     - none (documents)
   * - 24
     - The top's mean ``core_clk`` insertion read 2.315 ns in run 032,
       over the specification's 2.3 ns, and the partition's 1.522 ns. Each
       clock port had a port buffer ahead of its tree, which the tree
       builder wrapped in a tree of one sink, about 0.45 ns in the
       partition and 0.55 ns at the top.
     - serious
     - Clock ports get no port buffer and drive their tree's root; the
       models' guard goes from 2 to 5 ps, since the top's models then came
       out up to 4 ps optimistic at ``scan_in`` before it. The targets stand:
       1.359 ns and 2.026 ns in run 033.
     - ``make skew-insertion`` and ``make liberty-compare`` (Run 033: clock
       ports without buffers)
   * - 25
     - A first reset shorter than 12 cycles of a FIFO's clock leaves the
       flush control unknown in four-state simulation and the stream never
       starts, and a converter clock of 10.01 ns fails the workload.
     - serious
     - Fixed in release 1.3 by an ECO on the routed top, for the failing
       runs of Run 036. Each side's flush flag is set as its own reset
       asserts, so the other side sees it from any state. While a side sees
       the other's flag, its delay line is loaded full and its stretch
       flag cleared, since the other side is then blocked and its own delay
       covers the wait, and this also gives both a known value early in a
       first reset. The flag starts the stretch too, so that a reset the
       level synchronizer misses still clears the own pointer. The delay
       line and the stretch flag get no reset of their own: held through
       the release, they would make every release either 12 cycles late or
       never stretched. The peer synchronizer keeps no reset, since holding
       it would hide the other side's flag for two cycles after a release.
       Release 1.6 no longer cuts the stretch short: a side in reset that
       sees the other's flag starts its delay line again instead (row 36).
     - ``make eco-reset-first``, ``make reset-first-gates`` and bench
       ``short_resets`` (Run 037)
   * - 26
     - ``rtl/`` did not hold the released function: release 1.3 was
       ``rtl/`` with a patch applied to the routed top, so a build from
       ``rtl/`` brought the flush fault of row 25 back, and ``make signoff``
       ended with exit 2 on the ECO's view comparison in every run.
     - serious
     - ``rtl/`` holds the flush-control change; the ECO stage and its
       targets leave main, and release 1.3 builds from its own commit
       (Releases, Building an earlier release). The top's views are
       compared with release 1.3's instead, by outline, pins and arc kinds.
     - ``make reset-first``, ``make reset-first-gates``, ``make
       flush-fault`` and ``make views-compare`` (Run 041: release 1.4,
       power and area at the top; Run 042: release 1.4)
   * - 27
     - The top's FIFO memories (1,168 bits) and drive table (512 bits) were
       clocked every cycle and held by an enable multiplexer, though the
       drive stream writes in 0.3% of converter cycles: with their tree,
       about 13.5 mW of the top's 27.8 mW in release 1.3.
     - serious
     - Each word loads through a clock gate of its own, opened by the
       enable's own condition (``GATED`` parameter, set at the top). The
       top's own power falls to 17.6 mW.
     - ``make gating-equiv`` (fails on a gate that opens for the wrong
       word) and ``make power-area`` (Run 041)
   * - 28
     - 583 buffers and inverters (4,278 um2) sat on the top's one tie-high
       net, which held the clears of 3,241 registers without a reset:
       placement and repair buffered it for the fan-out limit.
     - minor
     - Stage ``3_ties`` splits each constant net over the fan-out limit
       into nets of eight loads, each with a tie cell of its own, before
       global placement. No buffer or inverter is left on a constant net at
       the top; the partition keeps one ``sg13g2_buf_2``, since laying it
       out again would change its hand-off set.
     - ``make power-area`` (constant-net count, Run 041)
   * - 29
     - With each gated memory an unpacked array, the sign-off's mutant
       prover could not model the memory of sixteen write clocks, and 9 of
       the top's 20 control mutants went untried.
     - serious
     - The memories are packed arrays, so each word stays plain registers;
       the top's mutant figures are back to 29 of 30 and 17 of 20.
     - sign-off ``mutants`` (Run 041)
   * - 30
     - On the new top layout the flow's wire estimate, fitted on release
       1.2's layout, put the median wire delay before routing 16.5% over
       the extraction, beyond the 10% flow-correlation target.
     - serious
     - The top's signal wire resistance is fitted again on the new layout
       (1.03 to 0.88 ohm/um); the median is 1.016.
     - ``make flow-correlation`` (Run 041)
   * - 31
     - The top's Liberty models take their index points from the layout,
       so a chip that reads release 1.4's models finds other index points
       than release 1.3's at most ports, and ``scan_out[8]`` has a larger
       load axis and maximum capacitance (2.4 against 0.3 pF).
     - minor
     - None: timing groups, related pins, senses, tables and index
       variables are equal, and points and values are reported. A chip
       that takes release 1.4 reads its Liberty views again.
     - ``make views-compare`` (reports points and values; Run 042)
   * - 32
     - The drive FIFO's memory still draws 1.17 mW, from data inputs that
       follow the drive port registers every converter cycle.
     - minor
     - None yet: drive data registers that load only with a valid word
       were tried, but the equivalence checker gave no answer (Run 041),
       so without a proof the change is left out.
     - ``make power-area`` (Run 041)
   * - 33
     - Cells sized above what their slack needs were not looked into in
       the first record of release 1.4.
     - minor
     - A trial that downsized on slack on the routed top resized 269 cells
       and saved 873 um2 (0.2% of the top's cell area) and at most
       0.016 mW, all that the 269 cells draw in the sign-off's power table,
       for 0.5 ns of estimated setup slack; it is not taken.
     - a scratch trial on run 041's routed top (Run 042: release 1.4)
   * - 34
     - ``core_clk`` stops, and the converter side is reset meanwhile. That
       side clears its FIFO pointers after its flush, while the core side,
       which never saw the flush, keeps its own. The probe port then sends
       up to 16 stale words, and stale drive words reach the table when the
       clock resumes.
     - serious
     - A side that sees the other's flush stops, and the flushing side
       takes over the other side's pointer, which stands still whether that
       side is stopped or blocked. How the two sides end when their flushes
       overlap is in row 36, and what a side whose clock was stopped sees
       in row 37.
     - bench ``conv_reset_paused``, ``conv_reset_paused_drive``;
       ``make fifo-chains``
   * - 35
     - With a frame limit, ``RUN`` cleared itself at the decision of the
       last run frame, so ``STATUS`` showed neither running nor run pending
       in frame cycles 254 and 255 before that frame.
     - minor
     - The limit still counts down at the decision, but ``RUN`` clears at
       the start of the last run frame, so run pending holds until running
       rises.
     - bench ``core_reset`` (with ``last_frame_status``)
   * - 36
     - A two-cycle core reset, and a two-cycle converter reset from a quarter
       period after the core reset's 13th edge. The core side clears its
       drive FIFO pointer through its registered flag just after its flush,
       while the converter side takes over the old pointer, so stale words
       reach the table (20 overruns where 11 are due) or new ones are lost.
       Release 1.4's flush control passes the same sequence.
     - serious
     - The last cycle of a flush decides the pointer: zero when the other
       side's flag is seen, also in the cycle in which the own flag falls
       and never later, otherwise the other side's pointer. The stretch is
       never cut short, so every flush outlasts the other side's view of a
       flag, and when one side ends at zero the other ends at zero too or
       takes that zero. A side that sees the other side's flag while its
       own reset is asserted starts its delay again, which keeps a first
       reset of two cycles known (Run 047).
     - bench ``flush_overlap``, ``overlap_traffic``, ``reset_chains``;
       ``make fifo-chains``
   * - 37
     - ``core_clk`` stops two edges after the core side has seen a drive
       word, and a converter reset asserts during the stop. When the clock
       resumes, the core side's copies of the write pointer and of the
       converter side's flag still hold their values from before the stop,
       so in its first two edges it reads that word into the table.
     - serious
     - Each side raises a late flag once its flush has lasted a few cycles
       (four converter or eight core cycles, later than three cycles of the
       other clock). It sets a two-flop pair on the other side without a
       clock, and the read side stands still on it, so a side whose clock
       was stopped sees the flush from its first edge. While both clocks
       run, the plain synchronizer shows the flag first (``make
       flush-fault``). A converter reset that asserts less than four
       converter cycles before the clock resumes is seen as with a running
       clock.
     - bench ``conv_reset_resume``; ``make fifo-chains``
   * - 38
     - An AXI reset falls after ``AWREADY`` and ``WREADY`` have risen and
       before the edge that would take the write. ``READY`` falls at once,
       so no handshake is made, but the request registers load at that edge
       and the core performs the write.
     - serious
     - The request registers still load on their reset-free flags, but the
       request counts only with ``taken``, the register that samples
       ``READY`` at the accept edge. A core reset in the same place is
       treated alike.
     - bench ``axi_reset``
