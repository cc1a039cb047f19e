Tektite-CEM specification
=========================

Tektite-CEM emulates the RF fields of two eight-cavity cryomodules for an LLRF
hardware-in-loop test chip. A controller sends one drive word per cavity over
the converter stream, and the block returns the probe field of every cavity and
the vector sum of each cryomodule. The detuning of each cavity is the sum of 64
mechanical modes, driven by the Lorentz force (the field magnitude squared) and
by injected microphonics noise.

The block runs at 137 MHz on IHP SG13G2 and is built as four identical
hardened partitions (``cem_partition``) under a shared top (``tektite_cem``).
Ports and registers are specified in the interface specification; this
document gives the arithmetic, the schedule, the clocks and the floorplan.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Units
     - SRAMs
   * - top
     - ``tektite_cem``
     - drive FIFO, drive table, slot sequencer, probe collector with vector
       sums, probe FIFO, four noise generators, capture unit, AXI4-Lite
       slave and register block, clock divider, reset synchronizers
     - ``u_capture_probe``, ``u_capture_detuning``
       (``RM_IHPSG13_1P_256x64_c2_bm_bist``)
   * - partition
     - ``cem_partition``, instances ``u_partition_0`` to ``u_partition_3``
     - mode engine, detuning accumulator, field engine, partition control
     - ``u_state_x``, ``u_state_y`` (``RM_IHPSG13_2P_256x32_c2_bm_bist``),
       ``u_coef`` (``RM_IHPSG13_1P_256x64_c2_bm_bist``)

Partition p holds cavities 4p to 4p+3, and local cavity l of partition p is
cavity c = 4p + l. Cryomodule m holds cavities 8m to 8m+7. Every SRAM, clock
gate and synchronizer sits behind a wrapper module.

The multiplier width ``MULT_WIDTH`` (written W below) is a package parameter
in ``cem_pkg``, so the partition is instantiated without a parameter
override. The allowed range is 16 to 20. All scalings below are given in terms
of W, so the model and the RTL follow it together.

W is 17. At the first synthesis the partition came to 15,830, 16,864, 18,450,
19,977 and 21,111 logic cells (buffers and ties aside) at W = 16 to 20, and 17
is nearest the planned 17,000 cells.

The planned sizes are the measured ones: 16,864 logic cells for the partition
and 14,814 for the top, which replaces the first estimate of 13,000. Each
level's size ceiling is twice its first estimate, 34,000 cells for the
partition and 26,000 for the top, since synthesis settings alone move the
count by half.

Frame and schedule
------------------

A frame is 256 core cycles. The top owns the frame counter n (0 to 255) and
every partition sees the same frame cycle, so the mode engines run in
lockstep. Each frame is one of three kinds, chosen by the top at the frame
start and sent to the partitions with ``frame_start``:

* run: the mode engine updates every mode once and every cavity gets its slot
* clear: the mode engine writes zero to every x and y state, and nothing else
  happens
* idle: nothing happens

A clear request has priority over run. A run request that is made while a
clear is pending or in progress waits for the first frame start after the
clear frame, so the clear sweep and the mode engine can never write the state
SRAMs in the same frame.

Mode sweep
~~~~~~~~~~

In frame cycle n of a run frame the mode engine issues the read of address
a = n, which is mode a[5:0] of local cavity a[7:6]. The update is written back
through port B seven cycles later (frame cycle a + 7, which is cycles 0 to 6
of the next frame for addresses 249 to 255). Port A reads and port B writes
therefore never meet on one address.

.. list-table:: Mode pipeline (address a issued in frame cycle a)
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - M0
     - a
     - read address to both state SRAMs (port A) and the coefficient SRAM
   * - M1
     - a + 1
     - SRAM outputs captured in flops at the pin edge
   * - M2
     - a + 2
     - transport to the multiplier columns, detuning accumulator adds y
   * - M3, M4
     - a + 3, a + 4
     - two-stage multiplies; the power snapshot is selected in M3
   * - M5, M6
     - a + 5, a + 6
     - sums, noise and saturation
   * - M7
     - a + 7
     - x' and y' written through port B

A valid bit and the address travel with each update from M0 to M7. Only a
valid update writes port B or enters the accumulator. In a clear frame the
same pipeline carries a clear bit, and M7 writes zero. At the end of a run the
updates in flight drain through M7 in the first seven cycles of the next
frame, so no update is lost or written twice.

Snapshots
~~~~~~~~~

At the end of frame cycle 2 of every frame, each partition copies every local
cavity's detuning hold register into its detuning snapshot and its power
register into its power snapshot. Every field update and every mode update of
a frame reads only these snapshots:

* the mode engine selects the power snapshot in M3, in frame cycles 3 to 258
  (258 is cycle 2 of the next frame), all after one snapshot and before the
  next
* the detuning hold register of local cavity 3 is loaded by the last add of
  its sweep, in cycle 257 (cycle 1 of the next frame), one cycle before the
  snapshot
* the field engine reads the detuning snapshot in slot cycles 4 to 10 and
  loads the power register by slot cycle 15, which for the last slot (frame
  cycle 242) is cycle 257

In a run frame j, every cavity therefore uses the detuning summed in the
previous run frame and the power produced by the previous run frame's slot.
After a core reset both are zero.

Because the snapshot must be taken between the last add of one sweep and the
first power read of the next, the accumulator sums the y states as they are
read in M2, not as they are written in M7. The sum of run frame j is the sum
of the states written by run frame j - 1.

Slots
~~~~~

Cavity c has one slot per run frame, at frame cycle D0 + 16c with D0 = 2. The
drive-to-probe path is:

.. list-table:: Drive-to-probe latency (cycle 0 is the slot)
   :header-rows: 1

   * - Cycle
     - Level
     - Register loaded at the end of the cycle
   * - 0
     - top
     - drive table read into the slot register
   * - 1
     - top
     - sequencer output
   * - 2
     - top
     - launch register beside the partition pins
   * - 3
     - partition
     - slot input register
   * - 4 to 10
     - partition
     - field engine, output register in cycle 10
   * - 11
     - top
     - capture register beside the partition pins
   * - 12
     - top
     - probe collector
   * - 13
     - top
     - probe FIFO write

The latency is 13 cycles against the limit of 15. The last vector sum of a
cryomodule is written in cycle 14 of its last cavity's slot, since the FIFO
takes one word per cycle. Slots of one partition are 16 cycles apart and the
field engine needs at most 12, so slots never overlap inside a partition.

Arithmetic
----------

All values are two's complement. ``top_W(v)`` is bits [31:32-W] of a 32-bit
value, read as a signed W-bit number. ``>>>`` is an arithmetic shift right
(rounding towards minus infinity). ``sat32`` clamps to [-2^31, 2^31 - 1] and
``sat16`` to [-2^15, 2^15 - 1]. Every intermediate below is exact, so the RTL
must carry enough bits that nothing wraps before the stated saturation.

Fixed-point scaling
~~~~~~~~~~~~~~~~~~~

Coefficients c, s, g, the decay a and the detuning Dw have a scale of
2^-(W+3) radians per sample. With a state scaled as top_W, a product of a
coefficient and a state top needs a shift of

    S = F = 2W - 29

to land in the state's least significant bit (5 at W = 17). The detuning
range is +/-0.0625 rad per sample (+/-5.3 kHz at 535.2 kS/s) at any W. At
W = 17 its resolution is 0.081 Hz, and a decay of 2.54e-4 rad per sample (a
loaded Q of 3e7 at 1.3 GHz) is a = 266.

Mode update
~~~~~~~~~~~

For address a with local cavity l = a[7:6], states x and y (32 bits), and the
coefficient word with c = coef[W-1:0], s = coef[2W-1:W], g = coef[3W-1:2W]
(signed) and shift = coef[63:60] (unsigned); coefficient bits 59 to 3W are
ignored::

    xh = top_W(x)          yh = top_W(y)
    P  = power snapshot of cavity l      (0 <= P < 2^(W-1))
    u  = c*xh - s*yh + g*P
    v  = s*xh + c*yh
    x' = sat32(x + (u >>> S) + noise * 2^shift)
    y' = sat32(y + (v >>> S))

There are exactly five multiplies of W by W bits. With c = r cos(theta) - 1
and s = r sin(theta), the state (x, y) turns by theta and decays by r each
frame. The force enters x and the detuning is read from y, because y then
has the static response F/s and the resonant response about Q times larger,
as a second-order mechanical mode does. Reading x instead would give a static
response near zero.

noise is the 16-bit signed sample of the partition's noise generator, or 0
when noise is disabled (``NOISE_EN`` clear).

Detuning accumulator
~~~~~~~~~~~~~~~~~~~~

In a run frame the accumulator adds ``y[31:14]``, sign-extended to 24 bits,
for each mode of a cavity as it is read, starting afresh with mode 0. After
mode 63 the sum is loaded into the cavity's detuning hold register. The 64
terms lie in [-2^23, 2^23 - 64], so the 24-bit add never wraps, and it is one
24-bit add with its clear in one cycle. The hold register is loaded only when
all 64 reads of the cavity were valid, which is always so in a run frame.

Field update
~~~~~~~~~~~~

For cavity c = 4p + l in its slot, with field V = (VI, VQ) (32 bits each),
decay a_l (unsigned, W - 1 bits), drive coupling b_l (signed, W bits) and
drive word D = {DI, DQ} (16 bits each)::

    Dw  = detuning snapshot of cavity l, bits [23:24-W] (signed W bits)
    A   = min(a_l + ((Dw*Dw) >> (W+4)), 2^(W-1) - 1)
    VhI = top_W(VI)        VhQ = top_W(VQ)
    tI  = -A*VhI - Dw*VhQ + b_l*DI
    tQ  = -A*VhQ + Dw*VhI + b_l*DQ
    VI' = sat32(VI + (tI >>> F))
    VQ' = sat32(VQ + (tQ >>> F))

This is V' = V + (-(a + Dw^2/2) V + j Dw V + b D) scaled. The Dw^2/2 term
removes the second-order gain of the step. The step's power gain, the squared
magnitude of 1 - A + j Dw, is 1 - 2a + a^2 + a Dw^2 + Dw^4/4, and with zero
decay the step still gains Dw^4/4 (1.9e-6 in amplitude at the largest
detuning). Dw*Dw is formed once per cavity per frame, in the cavity's slot,
from the snapshot. The update takes six products, and the power two more, on
two pipelined multipliers.

The outputs of the slot are::

    probe word   = { sat16((VI' + 2^15) >>> 16), sat16((VQ' + 2^15) >>> 16) }
    pw           = top_W(VI')^2 + top_W(VQ')^2
    power_l      = min(pw >> W, 2^(W-1) - 1)
    detuning     = the 24-bit detuning snapshot used in the update

The drive word used is the newest word received for the cavity since its last
slot, or else the last word used (zero after a core reset).

Vector sums
~~~~~~~~~~~

The vector sum of cryomodule m is the sum of the probe words of cavities 8m to
8m+7 of the same frame, I and Q apart, each 19-bit sum shifted right
arithmetically by 3 bits. It is written to the probe stream as cavity 16 + m,
right after cavity 8m + 7. The probe stream of a run frame is therefore
cavities 0 to 7, 16, 8 to 15 and 17.

Noise generators
~~~~~~~~~~~~~~~~

Generator p belongs to partition p. It is a 64-bit xorshift register::

    s ^= s << 13;   s ^= s >> 7;   s ^= s << 17      (64-bit, logical)
    sample = (sext(s[15:0]) + sext(s[31:16]) + sext(s[47:32]) + sext(s[63:48])) >>> 2

The sum of four uniform variates is close to Gaussian and the sample always
fits in 16 bits. After a core reset generator p holds 0x9E3779B97F4A7C15 + p.
Writing the high seed register loads the state with both seed registers.

The generator steps once at the end of every cycle of a run frame, and only
then, whether noise is enabled or not. In the j-th run frame after a seed load
or a core reset (j from 0), the update of address a uses the sample after step
256 j + a + 1. At the partition port, the sample for address a is presented in
frame cycle a + 1.

Capture
~~~~~~~

The capture unit records one cavity into the two capture SRAMs. After a
start, the first run frame and then every N-th run frame write one entry to
each buffer, for up to 256 entries::

    probe entry     = { FRAME_COUNT, probe word }
    detuning entry  = { FRAME_COUNT, 8'h00, detuning }

FRAME_COUNT is the number of the run frame since the core reset (1 for the
first run frame).

Overflow rules
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Adder
     - Width
     - Rule
   * - mode x' and y', field VI' and VQ'
     - exact, then 32 bits
     - saturate
   * - probe word rounding
     - exact, then 16 bits
     - saturate
   * - detuning accumulator
     - 24 bits
     - cannot overflow (64 terms of 18 bits)
   * - decay plus half the squared detuning (A)
     - exact, then W bits
     - saturate at 2^(W-1) - 1
   * - power
     - 2W bits, top W kept
     - saturate at 2^(W-1) - 1
   * - vector sum
     - 19 bits, then shift by 3
     - cannot overflow
   * - noise sample
     - 18 bits, then shift by 2
     - cannot overflow
   * - frame, overrun and entry counters
     - 32 bits (entries 9 bits)
     - wrap (entries stop at 256)

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Used by
   * - ``core_clk``
     - port
     - 7.299 ns
     - partitions, most of the top
   * - ``axi_clk``
     - ``core_clk`` through a clock gate enabled every other cycle
     - 14.598 ns
     - AXI4-Lite slave
   * - ``axi_clk_out``
     - ``axi_clk`` forwarded to the north edge
     - 14.598 ns
     - the chip's AXI master
   * - ``conv_clk``
     - port, asynchronous to both
     - 10.0 ns
     - converter side of both FIFOs

``axi_clk`` is synchronous to ``core_clk``, so transfers between the two are
timed and need no synchronizer. The AXI ports are timed against
``axi_clk_out`` at the pins. Only the FIFO pointers and the resets cross into
or out of ``conv_clk``.

The divider toggles every core cycle. It is set to a known phase only while
both the core and the AXI reset are asserted, so it keeps running through
either reset alone.

Each reset port is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Partitions receive the synchronized core reset
as a timed signal, which each registers at its input. The registers and
memory words that another clock or reset domain samples have no asynchronous
clear, and they load only on conditions held in registers without one:

* the AXI request registers, on the slave's two load flags
* the response and busy registers, on the registered completion
* each FIFO's pointers and memory words, on the write valid, full, empty and
  flush flags
* the partitions' launch registers

A reset therefore changes them only at a clock edge, never at the instant it
asserts. Where a condition must follow a reset from the next edge, a single
flag register takes it (the slave's record of whether ``READY`` was still high
at the accept edge, the response valid, the drive port's valid), and nothing
reads the flag before that edge. The other registers behind these conditions
clear synchronously. The receiving side of a crossing first sees a
synchronized copy of the other domain's reset and blocks its side, so no
crossing is sampled while it is being cleared.

Each FIFO side raises its flush flag as its reset asserts, and flushes for
at least 14 cycles of its own clock. The other side stops while it sees the
flag, and a side whose clock is stopped does not move, so the other side's
pointer stands still. The last cycle of a flush decides the side's pointer.
Seeing the other side's flag, also in the cycle in which its own flag falls,
it returns to zero; otherwise it takes over the other side's pointer from its
synchronizer, which empties the FIFO whether or not the other clock ran.
Every flush outlasts the other side's view of a flag, so when one side ends
at zero the other ends at zero too or takes that zero after the flag has
fallen. A side that sees the other side's flag while its own reset is
asserted starts its 12-cycle count again.

Once its flush has lasted four cycles (the converter side) or eight (the core
side), a side also raises a late flag, which falls with the flush flag. It
sets a two-flop pair on the other side without a clock. The read side
stands still on the pair and both sides count it in their decisions, so a
side whose clock was stopped sees a flush that happened meanwhile from its
first edge. While both clocks run, the plain synchronizer shows the flag
first, because each late flag rises more than three cycles of the other
clock after its flush flag, and the pair then changes nothing (``make
flush-fault``).
Test mode keeps the pair's set off. The reader takes a synchronized count
above the FIFO's depth as empty.

Reset timing
~~~~~~~~~~~~

The chip may assert and release each reset at any time, with no relation to
any clock. In ``func`` each reset pin reaches two synchronizers of its own
domain and nothing else, because ``test_mode`` holds the test muxes on the
synchronized resets:

* the reset synchronizer (``u_core_reset_sync``, ``u_conv_reset_sync``,
  ``u_axi_reset_sync``), whose two flops the pin clears and whose second
  flop drives every clear of the domain and the synchronous clears and flags
  above
* the level synchronizer (``u_core_hold_sync``, ``u_conv_hold_sync``,
  ``u_axi_hold_sync``), two flops that sample the pin

An assertion clears the reset synchronizer, and through it every register of
the domain, at once. A release reaches the synchronizer's first flop, which
takes it at the next rising edge of its clock, or one edge later when it
comes within the flop's recovery time. The second flop then releases the
domain at the following edge. Every clear of the domain is thus released
from a flop of its own clock, and those paths are timed as recovery and
removal like any other. The level synchronizer shows the pin two or three
edges late in the same way.

In ``func`` the constraints bound both edges from each pin to the three
synchronizer flops to 5 ns. The input delays carry no reference pin and the
bound ignores clock latency, so it is a plain delay from the pin. 5 ns is
less than the shortest period (7.299 ns), so each synchronizer sees an edge
by the second rising edge of its clock after the pin switches, and the
domain leaves reset two or three edges after its pin rises. Neither
synchronizer needs a hold or removal check. Its first flop may take an edge
late, or go metastable, and the second flop takes the first flop's value a
full cycle later.

.. list-table:: Exceptions on the reset pins in ``func`` (per pin, run 030)
   :header-rows: 1

   * - Exception
     - Paths it covers
     - Why it is safe
   * - ``set_max_delay -ignore_clock_latency 5.0``
     - recovery at the two reset synchronizer flops and setup at the level
       synchronizer's first flop, both edges; the inputs of the test muxes
       that ``test_mode`` holds (five for ``core_rst_n``, one for each other
       pin), where the path ends
     - the synchronizers take an edge at any time, and the bound sets only
       how soon they see it
   * - ``set_false_path -hold``
     - removal at the two reset synchronizer flops and hold at the level
       synchronizer's first flop
     - the second flop of each synchronizer takes the first flop's value a
       cycle after it settles

Both exceptions stand inside one clock, so they rest on a testbench
assertion. ``make reset-sync`` runs ``core_reset``, ``axi_reset``,
``conv_reset`` and ``capture`` with a monitor inside the design that checks,
at every rising edge of each synchronizer's clock, that the domain leaves
reset only when the first flop was set at the edge before, and that the
level synchronizer shows the pin exactly two edges late. It fails on a copy
of the RTL with either synchronizer cut to one flop. ``make reset-paths``
times both modes across the two levels and fails where a reset exception
covers anything but these flops and held test mux inputs, where ``func``
leaves a hold or removal check on a reset pin, or where ``shift`` excepts a
reset path.

``make reset-enables`` runs ``core_reset``, ``axi_reset``, ``conv_reset``,
``short_resets`` and ``reset_in_access`` with a monitor inside the design
that fails when a load condition of the registers that another domain
samples changes at any time other than a rising edge of its own clock. It
watches the slave's two load flags, the registered completion and the
response valid, the write accept of both FIFOs and the partitions' launch
valids, and each must change in every run. ``reset_in_access`` asserts each
reset in the cycle in which one of them is active. With the slave's accept
state watched in place of its load flags, the monitor fails on release 1.4's
RTL in ``core_reset``, ``axi_reset``, ``short_resets`` and
``reset_in_access``.

In ``shift`` the test muxes hand each pin to every clear of its domain,
those of the partitions included, and the tester drives the pins like the
scan data (integration notes, Resets). The constraints time them against the shift clock with no
exception, so recovery and removal are checked at every clear (11,489 across
both levels, run 030). ``axi_rst_n`` is timed against ``core_clk``, since the
AXI flops shift on it.

The timer does not follow a register's clear-to-output arc unless told to,
so the asserting edge beyond the reset synchronizer is not a timed path in
either mode. ``make reset-paths`` also lists where that edge goes when the
arcs are followed. In run 048 it reached, besides the clears, data and scan
data pins of registers in the pin's own domain, 22 pins of the capture
SRAMs, 105 clock gate enables, output ports and scan data pins of the AXI
flops from ``core_rst_n``. On another clock it reached only the flags that
are built for it: from ``core_rst_n`` the AXI slave's ``READY`` and accept
state, its two load flags and the flag that records whether ``READY`` was
high at the accept edge (9 pins on ``axi_clk``), and the converter side's
synchronizers of the core side's flush flags (2 pins on ``conv_clk``); from
``conv_rst_n`` the core side's synchronizers of its flush flags (2 pins on
``core_clk``).

Clock trees
~~~~~~~~~~~

``core_clk`` enters at the north edge of the top column, in the clock and
reset pin group. One tree at the top reaches every ``core_clk`` sink: the top's
registers, the capture SRAMs' clock pins, the clock gate of ``axi_clk`` and
the four partitions' clock pins on their west edges. The partition pins are
sinks with an insertion delay, which the tree builder reads from the
partition's slow timing view, so the top's tree reaches them about 0.6 ns
after the port and the partitions' registers are clocked together with the
top's. Each partition has its own tree from its clock pin. ``conv_clk`` has a
tree of its own from the west pins to the FIFOs' converter side.

The partition's port budgets (Port budgets) assume that no partition register
is clocked more than 0.5 ns from a top register. We split that as follows,
with the spread of a clock being the difference between its latest and
earliest register, at the nominal arrival (midway between early and late):

.. list-table:: Clock tree targets (slow corner, final layout)
   :header-rows: 1

   * - Item
     - Limit
     - Derivation
   * - partition ``core_clk`` spread
     - 0.15 ns
     - 2% of the period, the tree builder's balance setting
   * - top ``core_clk`` spread
     - 0.40 ns
     - the tree builder balances the branches behind clock gates (the FIFO
       memories and the AXI flops) only coarsely, and their registers come
       out up to 0.3 ns late; the partition's 0.15 ns must fit beside it
       within 0.5 ns
   * - any partition register against any top register
     - 0.5 ns
     - the partition's port budgets, and ``make skew-insertion`` holds the
       layout to it at both corners
   * - ``conv_clk`` and ``axi_clk`` spread
     - 0.20 ns and 0.29 ns
     - 2% of their periods
   * - mean insertion delay, partition and top
     - 1.6 ns and 2.3 ns
     - with 5% OCV on clock paths, an unshared insertion delay costs 10% of
       itself in setup, which must stay under the 0.219 ns of setup
       uncertainty at the top and well within it in the partition

The spread at the fast corner is smaller in every case. A partition's
insertion delay enters the top only through its timing views, so a change of
the partition's tree needs new views before the top's tree is built.

Port budgets
~~~~~~~~~~~~

Every partition port is registered inside the partition. At the top, the
launch and capture registers of partitions 1 to 3 stand beside their pins,
but partition 0's pins lie beside the keep-out and its registers stand up to
900 um of wire away. The budgets count from the mean clock arrival at the
partition's registers, and a top register may be clocked up to 0.5 ns before
or after any partition register (Clock trees).

.. list-table:: Partition port budgets, both modes
   :header-rows: 1

   * - Budget
     - Value
     - Derivation
   * - input, most
     - 2.2 ns after the edge
     - the top's clock-to-output at the slow corner (0.6 ns), up to 1 mm of
       wire with its repeaters (1.1 ns) and the 0.5 ns spread
   * - output, most
     - 2.2 ns before the next edge
     - the same wire and spread, and 0.6 ns for the top register's setup
       time, as the input side keeps for its clock-to-output
   * - input, least
     - -0.5 ns
     - the top register or port that drives the pin may switch at its own
       clock edge, 0.5 ns before the partition's registers; we give no
       credit for its clock-to-output or wire, since in ``shift`` the scan
       inputs come from the top's ports
   * - output, least
     - -0.6 ns
     - the top register that captures the pin may be clocked 0.5 ns after the
       partition's registers and needs up to 0.1 ns of hold at the fast
       corner (0.099 ns, the largest hold time of ``sg13g2_sdfrbpq_1`` in the
       kit's fast tables)

The scan ports in ``shift`` take a quarter of the 40 ns period as their most,
and the least delays above.

The least delays make the partition cover the whole spread budget on its
own. On the routed partition of run 028 they left all 203 port paths short
of hold by up to 0.456 ns, 72 ns in all, which hold repair covers with delay
cells at the ports. The port paths had at least 2.96 ns of setup slack at the
slow corner, so the repair costs area and no setup. We keep the 0.5 ns
budget rather than narrowing it to the measured spread (0.155 ns, run 028)
and a margin, because the partition's views would then hold only for the
top's present clock tree. In run 030 the repair added 2.4% to the
partition's cell area, and its port paths kept at least 1.2 ns of setup slack
at the slow corner.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - all four as above
   * - ``shift``
     - 1
     - 1
     - ``core_clk`` and ``conv_clk`` at 25 MHz (40 ns)

In ``shift`` every clock gate is open, the synchronized resets are replaced by
the reset ports, and every flop shifts on ``core_clk`` or ``conv_clk``. Chains
never mix clock domains, never end on a synchronizer's first stage, and are
balanced within each level. The AXI flops behind the divider's gate shift on
``core_clk``. Each partition has four chains; the top has three chains on
``core_clk`` and one on ``conv_clk``.

Floorplan
---------

The floorplan follows the data flow. Each partition is a horizontal strip
with its three SRAMs along one long edge and its logic band along the other,
and the four strips stack east of a top column.

Partition
~~~~~~~~~

The three SRAMs are 702.8 + 784.5 + 702.8 um wide, 2,190 um together with no
gaps. Starting utilization counts the cells (every flop as its scan twin) and
the SRAMs over the core: 308,588 um2 of cells and 285,714 um2 of SRAMs at 53%
need 1.121 mm2. The core height is set to 127 rows (480.06 um) so that the
block comes out 1.5 times as wide as tall, and the width follows from the 53%:
the core is 2,336.16 x 480.06 um and the partition 2,345.76 x 487.62 um.

In R0 the SRAMs lie along the north edge in the order state x, coefficients,
state y, 20 um apart and set against the east end, with their pins facing
south into the logic band. The mode engine sits under the coefficient SRAM.
Every port is on the west edge, in groups (clock and reset, frame, slot,
noise, configuration, field result, test), and the field engine and the port
registers sit at the west end, where the spare width is.

Block
~~~~~

Partitions 0 to 3 stack from south to north in orientations MX, R0, MX and R0,
with 20.16 um channels (the partition pins stay on the top's Metal3 tracks).
Partition 0's logic band then faces north, and the SRAM rows of partitions 1
and 2 face each other across their channel. The keep-out of the chip's
process monitor is a square at the southwest corner whose side is a quarter of
the block height. The top column lies west of the partitions above the
keep-out, and a corridor east of the keep-out carries only partition 0's wires.
The corridor has no rows, apart from a strip beside partition 0's pins for
the antenna cells of its inputs, and the repeaters of those wires stand in
the column. Partition 1's launch and capture registers sit beside its pins
just north of the keep-out, and partition 0's west of them on the same floor,
so that partition 0's wires end below the wires that leave partition 1's
registers for the logic above.

The FIFOs sit at the west pins, the AXI slave under the north pins, each
noise generator and each pair of launch and capture registers beside its
partition's pins, and the capture SRAMs (turned R90) in the northwest corner of
the column.

.. list-table:: Block floorplan (first placement; fixed at RTL freeze)
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - die
     - 3,005.76 x 2,010.96 um
     - four partitions and three channels high; column plus partition wide
       (1.495 to 1)
   * - keep-out
     - 502.74 um square
     - a quarter of the block height
   * - top column
     - 660 um
     - eleven 60 um strap pitches
   * - corridor
     - 157.26 um
     - column less keep-out
   * - channels
     - 20.16 um
     - at most 40 um

Power grid
~~~~~~~~~~

Metal1 rails, Metal5 horizontal straps that cross the partition SRAMs' Metal4
supply pins, and TopMetal1 vertical straps. The capture SRAMs are turned R90,
so their Metal4 supply bars run parallel to Metal5; they get a macro grid that
reaches Metal4 from TopMetal1 straps placed over each supply band. Partition
TopMetal1 straps share the top's pitch and offset, and partition origins sit on
that pitch: the straps are 2.2 um wide at a 60 um pitch, 10 um from the die
edge at both levels. The block's supply pins are its TopMetal1 straps.
Signals use Metal1 to Metal5, and TopMetal2 is left to the chip.

The static IR drop limit of 3% per rail is shared out along the supply path,
because the drops of grids in series add:

* the chip's grid, from the chip's supply down to the block's TopMetal1
  straps, takes at most 1.5%
* the block's two levels, the top and the partition, take at most 1.5%
  together on each rail

Each level's own sign-off limit is also 1.5%, which the sum above already
bounds. The block's IR checks hold every point of its TopMetal1 straps at the
supply, so the drop along the straps between the chip's TopMetal2 vias is
part of the chip's share.

Sizes
~~~~~

Every size that the floorplan and grid scripts use is listed here. Lengths
are in microns; a track is 0.48 um on Metal2 and Metal4 and 0.42 um on Metal3
and Metal5, and a row is 3.78 um.

.. list-table:: Floorplan and grid sizes
   :header-rows: 1

   * - Level
     - Item
     - Size
     - Derivation
   * - partition
     - die, core
     - 2,345.76 x 487.62, core 4.8 and 3.78 in
     - 53% starting utilization on 127 rows (see Partition); ten sites and one
       row of margin
   * - partition
     - SRAM gap
     - 20
     - two halos, so that no row is left between neighbours
   * - partition
     - SRAM halo
     - 10
     - about 20 Metal2 tracks in front of each SRAM's pin edge for its escapes
   * - partition
     - first pin, pin pitch, group gap
     - 10.08, 0.84, 4.2
     - pins on every other Metal3 track, ten tracks between groups, all
       within the logic band's 480 um
   * - partition
     - SRAM straps (Metal5)
     - 2.0 wide at 10 pitch, offset 2
     - cross each SRAM's Metal4 supply bars several times over their length
   * - both
     - TopMetal1 straps
     - 2.2 wide at 60 pitch, offset 10 from the die's west edge
     - eleven pitches make the top column, so partition origins sit on the
       pitch; the drops of both levels together stay within the block's
       1.5% share of the IR drop limit (1.14% on VDD, run 024)
   * - partition
     - rail to strap vias
     - full-width stacks
     - the partition's last global route ends without overflow with them
       (run 024)
   * - top
     - rail to strap vias
     - one column of cuts
     - full-width stacks closed five Metal2 and Metal4 tracks under each
       strap of the column
   * - top
     - die
     - 3,005.76 x 2,010.96
     - four partitions and three channels high, column and partition wide
   * - top
     - channel
     - 20.16
     - 48 Metal3 tracks, under the 40 um limit
   * - top
     - keep-out, corridor
     - 502.74 square, 157.26 wide
     - a quarter of the height; column less keep-out, at least 135 for
       partition 0's 200 wires
   * - top
     - rows in the corridor
     - a 20 wide strip beside partition 0's pins, none in the corridor's mouth
       up to 30 above the keep-out, none on the keep-out's edge
     - the strip holds the antenna cells of partition 0's inputs; elsewhere no
       cell or rail via stack takes the tracks of its wires; a rail on the
       keep-out's edge gets no via stacks and dropped 3.07% (run 012)
   * - top
     - macro halo
     - 10
     - as in the partition
   * - top
     - capture SRAMs
     - x = 10, 80 gap, 20 below the north edge
     - a VDD strap (40 + 60k) crosses each SRAM's VDDARRAY band, its western
       73.3 um; the lane carries the western SRAM's pin wires; the top space
       is two halos
   * - top
     - north pins
     - from x = 360, pitch 1.44, group gap 5.04
     - east of the capture SRAMs (327.6 plus halo), every third Metal2 track
   * - top
     - west pins
     - from 40.32 above the keep-out, pitch 1.68
     - every fourth Metal3 track, beside the FIFO region
   * - top
     - port regions
     - 130 wide, 45% full, from 30 above the keep-out; partition 0's west of
       partition 1's on the same floor, then partitions 2 and 3
     - at 150 wide and 55%, Metal2 overflowed at their edges (run 011);
       partition 1's region sits on its pins, and partition 0's, which can't
       reach its own, beside it. Stacked above partition 1's region, its 200
       wires crossed partition 1's wires to the logic above, and the global
       route overflowed there (run 023)
   * - top
     - FIFO and AXI regions
     - 400 wide for the FIFOs, 55% full
     - the placement density; the FIFO region ends 130 um short of partition
       1's to 3's port regions, so that the partition wires pass between them,
       and meets partition 0's, whose wires end there
   * - top
     - placement density
     - 45% at the top, 50% in the partition
     - the column is 38% full; at 55% the top's logic piled up by the port
       regions. The partition's rows clear of the SRAMs are under 40% full;
       at 55% its multipliers filled Metal3 and its last global route
       overflowed (run 024)

Extraction corners
------------------

The hand-off parasitics of each level are extracted once for each Liberty
corner. Every extraction reads the kit's nominal rules with their wire
resistance and capacitance scaled by the corner's factors, and sets each via
layer to the kit's resistance per cut at that corner. The kit's typical ITF
gives the same sheet resistances as the nominal rules (88 mohm/sq on Metal2 to
Metal5) and 9 ohm per Via1 to Via4 cut, so the rules stand for the typical
process at the kit's measurement temperature of 27 degC (SG13G2 Process
Specification, section 1.2). Resistance follows R(T) = R(27 degC) (1 + TC1 (T -
27 degC)) (same document, attachment A, A.af).

.. list-table:: Extraction corners
   :header-rows: 1

   * - Item
     - Slow
     - Typical
     - Fast
     - Source or derivation
   * - temperature
     - 125 degC
     - 25 degC
     - -40 degC
     - the standard cells' Liberty corners
   * - Metal2 to Metal5 sheet resistance
     - 103 mohm/sq
     - 88 mohm/sq
     - 73 mohm/sq
     - SG13G2 Process Specification, section 2.13, RSMET2 to RSMET5
   * - temperature coefficient of Metal2 to Metal5
     - 3,500 ppm/K
     - 3,500 ppm/K
     - 3,500 ppm/K
     - section 2.13, TC1RSMET2 to TC1RSMET5
   * - wire resistance factor
     - 1.572
     - 0.993
     - 0.635
     - 103/88 x (1 + 0.0035 x 98), 1 - 0.0035 x 2, 73/88 x (1 - 0.0035 x 67)
   * - Via1 to Via4 resistance per cut
     - 20 ohm
     - 9 ohm
     - 5 ohm
     - section 2.14, RVIA1 to RVIA4, maximum, target and minimum
   * - TopVia1 and TopVia2 resistance per cut
     - 4.0 and 2.2 ohm
     - 2.2 and 1.1 ohm
     - 1.0 and 0.5 ohm
     - section 2.14, RTV1 and RTV2
   * - capacitance factor
     - 1.12
     - 1.0
     - 0.88
     - the kit's maximum and minimum OpenRCX rule sets

Signals are routed on Metal2 to Metal5, so their factor serves every layer.
Metal1, which only reaches the cells' pins, would take 1.636 and 0.597 (RSMET1
of 85 to 135 mohm/sq and 3,400 ppm/K), within 4% and 6% of the factors used.
The process specification gives no temperature coefficient for vias, so we
give their resistance no temperature factor (1.0) and take the per-cut values
as they stand. It gives area capacitances only, and no temperature dependence
of capacitance. On the routed partition the kit's maximum and minimum rule
sets give 1.114 and 0.888 times the total capacitance of its nominal set. We
keep 1.12 and 0.88, the factors that the flow's own corner timing uses, which
lie just outside both.

The layout flow's own routed timing and the correlation check follow the
sign-off's extraction instead: one extraction with the nominal rules and the
slow corner's resistance per cut, with only the capacitance scaled for each
corner. Its setup at the slow corner and its hold at the fast corner are
therefore both a little less pessimistic than those of the hand-off models.

RTL freeze
----------

The RTL is frozen at commit 2fe9f94. Its only change since commit e7019bd,
which set W to 17, is the latency assertion's disable condition, which the
sign-off gate simulation asked for. From the freeze on, an RTL change needs a
reason from a report, a review finding or a failing test, and the change
names it.

The outline is fixed with the freeze. The block is 3,005.76 x 2,010.96 um
(6.044 mm2), derived from the partition at 53% starting utilization
(2,345.76 x 487.62 um), four partitions and three 20.16 um channels high, and
the 660 um top column and the partition wide, 1.495 times as wide as tall.
These are the sizes of the build of commit 0dbbc2d. The flow still derives the
partition's width from its cell area, so a change of the netlist would move
the outline; pinning the width in the settings is open.
