Tektite-CEM interface
=====================

This is what is seen at the ports and registers of ``tektite_cem`` and of its
partition ``cem_partition``. The arithmetic and the frame schedule are in the
specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 137 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``conv_clk``
     - in
     - 1
     -
     - west
     - converter clock, 100 MHz
   * - ``conv_rst_n``
     - in
     - 1
     - async
     - west
     - converter reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - north
     - AXI reset (master and slave), active low
   * - ``axi_clk_out``
     - out
     - 1
     -
     - north
     - AXI clock, core clock divided by two
   * - ``drive_valid``
     - in
     - 1
     - ``conv_clk``
     - west
     - drive word present
   * - ``drive_cavity``
     - in
     - 4
     - ``conv_clk``
     - west
     - cavity of the drive word
   * - ``drive_iq``
     - in
     - 32
     - ``conv_clk``
     - west
     - drive word, I in [31:16], Q in [15:0]
   * - ``probe_valid``
     - out
     - 1
     - ``conv_clk``
     - west
     - probe word present
   * - ``probe_cavity``
     - out
     - 5
     - ``conv_clk``
     - west
     - cavity 0 to 15, or 16 and 17 for the vector sums
   * - ``probe_iq``
     - out
     - 32
     - ``conv_clk``
     - west
     - probe word, I in [31:16], Q in [15:0]
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 16, 1, 1
     - ``axi_clk_out``
     - north
     - write address
   * - ``s_axi_wdata``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, out
     - 32, 1, 1
     - ``axi_clk_out``
     - north
     - write data
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``axi_clk_out``
     - north
     - write response
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 16, 1, 1
     - ``axi_clk_out``
     - north
     - read address
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``axi_clk_out``
     - north
     - read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - north
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - shift
     - north
     - chains 0 to 15 are partition p chain i at 4p + i, chains 16 to 18
       the top's ``core_clk`` chains, chain 19 its ``conv_clk`` chain

The slave has no ``WSTRB``, ``AWPROT`` or ``ARPROT``: every write writes all
32 bits, and protection is not checked. Responses are ``OKAY`` (0) or
``SLVERR`` (2).

Streams
-------

Both streams carry one word per ``conv_clk`` cycle with a valid and no ready.

A drive word is written into the drive FIFO (16 words) and reaches the drive
table within 3 ``conv_clk`` cycles plus 4 ``core_clk`` cycles. In simulation,
where no synchronizer goes metastable, a word taken at a rising edge of
``conv_clk`` is written into the FIFO at the next one and into the table in
the core cycle that begins at the third rising edge of ``core_clk`` after that
FIFO write. The core drains the FIFO every cycle, so it never fills while
``core_clk`` runs and both sides are out of reset. It fills only when
``core_clk`` pauses while words keep arriving. The FIFO then keeps the first
16 words and drops every later word until the core reads again, and the core
takes the 16 words into the table when its clock resumes. A word leaves the
FIFO at the ``core_clk`` edge that begins its table cycle, so the 16 words
kept are counted from those written before the stop whose table cycle had not
begun. After ``core_clk`` resumes, the words presented before the second (or
third) rising edge of ``conv_clk`` after the core's first read are dropped,
since the FIFO still looks full on the converter side, and later ones are
taken. A converter reset during the pause empties the FIFO, and the core takes
only the words written after it, provided the reset asserts at least 4
``conv_clk`` cycles before ``core_clk`` resumes. One that asserts later is
seen by the core side as with a running clock, two or three of its edges
late. The drive table keeps one word per cavity
with a new flag:

* a word for a cavity replaces the table entry and sets its flag; if the flag
  was already set, the drive overrun counter counts one
* in the cavity's slot of a run frame the entry is read; if its flag is set,
  the word becomes the cavity's drive and the flag is cleared, otherwise the
  cavity keeps its last drive
* a word written in the same cycle as its cavity's slot read is not used in
  that slot; it is kept with its flag set for the next one, and it counts no
  overrun

Words may therefore arrive in any cavity order. In idle and clear frames the
table is not read, so words wait and newer ones overwrite them.

The probe FIFO (16 words) takes the 18 words of each run frame, and the
converter side presents one word per ``conv_clk`` cycle while it is not empty.
While ``probe_valid`` is low, ``probe_cavity`` and ``probe_iq`` hold the last
word sent, or zero after a converter reset. A word written into the empty FIFO
is presented from the third rising edge of ``conv_clk`` after the ``core_clk``
edge that writes it, or from the fourth when that edge falls within the setup
time of the pointer synchronizer's first flop.
The FIFO cannot fill, because the 18 words of a frame are written over 243
core cycles and read at 100 MHz.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Every core-domain register is reset, in the top and the partitions:
       frame kind idle, ``RUN`` and ``CLEAR`` clear, field, power, detuning
       and drive registers zero, noise generators at their reset seeds,
       capture idle. SRAM contents are kept. Both FIFOs are emptied, and the
       drive port takes no word and the probe port sends none until the core
       is out of reset. The AXI slave drops ``AWREADY`` and ``ARREADY`` as
       the reset asserts and accepts no access until the core is out of
       reset. An access already accepted completes with ``SLVERR``, unless
       the core completed it at least one core cycle before the reset
       asserted, in which case it keeps its response. A write that the reset
       answers with ``SLVERR`` may still have written a partition's SRAM. The
       divider keeps running.
   * - ``conv_rst_n``
     - The converter side of both FIFOs is reset and both FIFOs are emptied,
       also while ``core_clk`` is stopped. The drive port takes no word and
       the probe port sends none until the converter side is out of reset.
       A drive word whose table cycle begins at the first or second rising
       edge of ``core_clk`` after ``conv_rst_n`` falls still reaches the
       table, and later ones do not (in simulation, where no synchronizer
       goes metastable). The emulator keeps running: slots use
       the drive table as it stands, and probe words of the frames in between
       are dropped.
   * - ``axi_rst_n``
     - The slave's handshake is reset (all ``VALID`` and ``READY`` outputs
       low). The emulator and every register keep running. A configuration
       access that was in flight completes inside the core and its response
       is dropped. An access whose ``READY`` the reset clears before the
       accept edge is not taken and never reaches the core. The slave accepts no new access until that access has
       completed.

Each reset may be asserted and released at any time, and is released
through its own two-flop synchronizer. A reset held for at least 16 cycles of
its own clock (``axi_clk_out`` for ``axi_rst_n``) is released at the second
rising edge of that clock after its port rises. When the port rises less
than 5 ns before the first of these edges, the release may come one edge
later, because the synchronizer's first flop can miss a release within its
recovery time. A shorter reset has the same effect. Its domain is released
at the same edge as after a long reset, but the domain's side of each FIFO
keeps flushing to the 14th rising edge of its clock after the assertion, and
its stream restarts only then. A side that sees the other side's flush flag
while its own reset is asserted keeps flushing at least to the 13th edge
after the last edge at which it saw it, even after its release. This also
holds from power-up, for a first reset of any length that the chip's rules
allow: each FIFO side raises its flush flag as its reset asserts, and takes
a known state from the other side's flag, so both FIFOs come out of their
first resets empty.
What the chip must guarantee of each reset pin, in each mode, is in the
integration notes (Resets).

After a core reset, frame cycle 0 of the first frame begins at the rising
edge of ``core_clk`` that releases the core, and a frame begins every 256
cycles from there. ``STATUS`` shows this phase, because running rises in
frame cycle 0 of a run frame. The first transfer that a port accepts after a
release is handled normally, even in its first cycle. The drive port drops
words on the rising edges of ``conv_clk`` up to the one that releases the
converter side, two edges after ``conv_rst_n`` rises (or three, as above),
and takes the word presented on the next, unless the converter side's flush
lasts longer, as below. An AXI access whose ``VALID`` is
high in the first cycle in which ``READY`` rises is accepted.

A FIFO side flushes from its reset's assertion to the latest of its domain's
release, the 14th rising edge of its clock after the assertion and the 13th
after the last edge at which it saw the other side's flag while its reset
was asserted, and its flush flag falls at the next edge. The other domain's port
of that FIFO resumes from the second (or third) rising edge of its own clock
after the flag falls (in simulation, the second), or from its first edge after that clock restarts when
it was stopped while the flag was up. After a core reset the drive port
takes the word presented on that edge of ``conv_clk`` and drops earlier
ones. After a converter reset the probe port sends every word that the core
writes from that edge of ``core_clk`` on, even within a frame, and earlier
words are dropped. The core side reads the drive FIFO again from the same
edge of ``core_clk``. When ``core_clk`` was stopped while the converter
side's flag was up for four converter cycles or more, it reads from the
third edge after the clock restarts,
once it has seen the converter side's pointer from after the flush.
Overlapping resets of both domains, in any order and number, empty both
FIFOs, and each port then takes or sends exactly the words after the last
of these edges.

``axi_clk_out`` stops low while the core sees both ``core_rst_n`` and
``axi_rst_n`` low, which it does two or three ``core_clk`` edges after each
pin falls. It rises again at the second ``core_clk`` edge after the core sees
either pin high, and the release of ``axi_rst_n`` counts ``axi_clk_out``
edges from then.

AXI4-Lite slave
---------------

The slave takes one access at a time. When a write (address and data both
valid) and a read are presented in the same cycle, the write is taken first
and the read after the write's response, so a read of the register just
written returns the new value. ``AWVALID`` and ``WVALID`` may come in either
order; the write is taken when both are valid.

A read of the top's registers acts in the core cycle that begins at the first
rising edge of ``core_clk`` after the ``axi_clk_out`` edge on which
``ARVALID`` and ``ARREADY`` are both high, and it returns them as they stand
in that cycle. Since ``axi_clk_out`` rises with every other edge of
``core_clk``, reads act only in alternate core cycles. A partition word is
checked against the idle rule, and written or read from its SRAM, in the cycle
that begins at the fourth rising edge of ``core_clk`` after the handshake
edge. ``DECAY``, ``COUPLING``, ``FIELD_I``, ``FIELD_Q``, ``DETUNING``,
``POWER`` and ``PART_STATUS`` are read as they stand in the cycle that begins
at the sixth.

A write takes effect at the end of the cycle in which a read would act, except
``CONTROL``, ``FRAME_LIMIT``, ``START`` and the generator load of a
``NOISE_SEED_HI`` write, which take effect one cycle later. A ``RUN`` write
whose handshake edge begins frame cycle 250 therefore counts for the decision
at the end of frame cycle 253, and one whose handshake edge begins cycle 251
does not.

Register map
------------

Byte addresses. Every register is 32 bits, and address bits [1:0] are
ignored. Bits of ``CONTROL`` and ``CAPTURE_CONTROL`` that are not listed are
ignored on write and read 0. A read of an unmapped address returns
``SLVERR`` with data 0, and a write to it ``SLVERR`` with no effect.
A write to a read-only register returns ``SLVERR`` and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``ID``
     - ro
     - 0x5443454D
     - block identifier
   * - 0x0004
     - ``CONTROL``
     - rw
     - 0
     - bit 0 ``RUN``, bit 1 ``CLEAR``, bit 2 ``NOISE_EN``
   * - 0x0008
     - ``STATUS``
     - ro
     - 0
     - bit 0 running, bit 1 clear busy, bit 2 run pending, bit 3 capture
       active, bit 4 capture done
   * - 0x000C
     - ``FRAME_LIMIT``
     - rw
     - 0
     - run frames left before ``RUN`` clears itself; 0 runs without limit
   * - 0x0010
     - ``FRAME_COUNT``
     - ro
     - 0
     - run frames since the core reset
   * - 0x0014
     - ``DRIVE_OVERRUNS``
     - rw
     - 0
     - drive words replaced before their slot, each counted one cycle after
       its table write. Any write clears it, and a clear that acts in that
       cycle wins over the count.
   * - 0x0018
     - ``MULT_WIDTH``
     - ro
     - W
     - the multiplier width
   * - 0x0020 + 8p
     - ``NOISE_SEED_LO[p]``
     - rw
     - 0
     - low half of the seed of generator p
   * - 0x0024 + 8p
     - ``NOISE_SEED_HI[p]``
     - rw
     - 0
     - high half; a write loads the generator with both halves
   * - 0x0040
     - ``CAPTURE_CONTROL``
     - rw
     - 0
     - bits [3:0] cavity, bits [15:8] frames between entries minus one,
       bit 16 ``START`` (reads 0)
   * - 0x0044
     - ``CAPTURE_STATUS``
     - ro
     - 0
     - bit 0 active, bit 1 done, bits [24:16] entries written
   * - 0x1000 + 8e
     - probe capture entry e
     - ro
     -
     - low word at +0, high word at +4
   * - 0x1800 + 8e
     - detuning capture entry e
     - ro
     -
     - low word at +0, high word at +4
   * - 0x8000 + 0x2000 p + 4w
     - partition p word w
     - see below
     -
     - ``cfg_addr`` = w (0 to 0x7FF)

``CONTROL``
~~~~~~~~~~~

* ``RUN`` set: each following frame is a run frame, from the first frame start
  after the write (or after the clear frame, when a clear is pending or in
  progress). ``RUN`` cleared: the frame in progress completes and the next is
  idle.
* ``FRAME_LIMIT`` is read at the decision of every run frame (end of frame
  cycle 253). When it is not zero it counts down there, and the frame that
  brings it to zero is the last run frame. ``RUN`` reads 1 until that frame
  starts and clears itself at its start (frame cycle 0). A limit of N
  therefore gives exactly N run frames. A write of ``RUN`` between that
  decision and that frame's start sets ``RUN`` as written, so a 1 then
  continues the run with no limit.
* ``CLEAR`` written as 1 requests a clear frame. It is accepted only when
  ``RUN`` reads 0 in the cycle in which a read would act; otherwise the write returns ``SLVERR`` and
  changes nothing. ``CLEAR`` reads 1 from the request until the clear frame's
  last write (cycle 6 of the frame after it). Writing 1 to both ``RUN`` and
  ``CLEAR`` while ``RUN`` is 0 gives a clear frame and then run frames.
* Writing ``CLEAR`` as 0 never cancels a pending clear. Writing it as 1
  while a clear is pending joins that clear. From the decision of a clear
  frame (end of frame cycle 253) to the end of its drain, writing it as 1
  requests another one.
* The kind of the next frame is decided at the end of frame cycle 253, so
  ``RUN``, ``CLEAR``, ``NOISE_EN`` and ``FRAME_LIMIT`` written later take
  effect a frame later. ``NOISE_EN`` holds for a whole frame.
* The noise generators run three steps ahead of the updates that use their
  samples, so a seed write is exact only while ``RUN`` is 0 and no run frame
  is in progress.
* ``STATUS`` clear busy is ``CLEAR`` read back. Running is 1 from the start of
  a run frame to the end of its last update's write. Run pending is 1 while
  ``RUN`` is 1 and no run frame has started since it was set. Writing ``RUN``
  as 1 while it is 1 leaves run pending as it is.

Capture
~~~~~~~

Writing ``CAPTURE_CONTROL`` with ``START`` set while no capture is active
starts one (``START`` is ignored while active). The cavity and the interval
are taken at ``START``, so a write while a capture is active changes only what
``CAPTURE_CONTROL`` reads back. Entries are written from the first run frame
whose frame cycle 0 begins at or after the edge at which ``START`` takes
effect, at the selected cavity's slot, as in the specification (Capture), and
then in every N-th run frame, where N is the interval field plus one. Frames
that are not run frames are not counted. A start that takes effect later in a frame writes no entry in
that frame, even before the cavity's slot. ``CAPTURE_STATUS``
counts an entry from the cycle in which it is written. The capture ends after
256 entries, with done set; done clears at the next start. The last entry is
written in frame cycle 16 + 16c of its frame, where c is the captured cavity.
A read of the capture buffers that acts while a capture is active, or in that
cycle, returns ``SLVERR`` with data 0.

Partition registers
-------------------

Word addresses ``cfg_addr``. "Idle" means that the partition's mode engine
has no run or clear frame in progress and its last updates have drained
(from cycle 7 of the frame after a run or clear frame). An access marked
"idle only" made at any other time returns ``SLVERR`` (``cfg_error``) with
data 0 and changes nothing.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Function
   * - 0x000 + a
     - ``STATE_X[a]``
     - rw, idle only
     - state x of address a
   * - 0x100 + a
     - ``STATE_Y[a]``
     - rw, idle only
     - state y of address a
   * - 0x200 + 2a
     - ``COEF_LO[a]``
     - rw, idle only
     - coefficient word bits [31:0]
   * - 0x201 + 2a
     - ``COEF_HI[a]``
     - rw, idle only
     - coefficient word bits [63:32]
   * - 0x400 + 4l
     - ``DECAY[l]``
     - rw, idle only
     - a_l, W - 1 bits, zero-extended
   * - 0x401 + 4l
     - ``COUPLING[l]``
     - rw, idle only
     - b_l, W bits, sign-extended
   * - 0x402 + 4l
     - ``FIELD_I[l]``
     - rw, idle only
     - VI of local cavity l
   * - 0x403 + 4l
     - ``FIELD_Q[l]``
     - rw, idle only
     - VQ of local cavity l
   * - 0x410 + l
     - ``DETUNING[l]``
     - ro
     - detuning snapshot, sign-extended from 24 bits
   * - 0x414 + l
     - ``POWER[l]``
     - ro
     - power snapshot, zero-extended
   * - 0x418
     - ``PART_STATUS``
     - ro
     - bit 0 run frame in progress, bit 1 clear frame in progress, bit 2
       idle. Bits 0 and 1 stay set through the drain, so bit 2 is set exactly
       when both are clear.

A coefficient entry is written in the SRAM when ``COEF_HI`` is written,
together with the last value written to a ``COEF_LO`` address of the same
partition (zero after a core reset). A read of either half reads the entry
from the SRAM. Writes of read-only words and accesses to unmapped words (0x419
to 0xFFF) return ``SLVERR``.

Where requests can meet
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI write and read of one register in one cycle
     - write first, then the read returns the new value
   * - state, coefficient or field access while running
     - ``SLVERR``, no effect
   * - state access during a clear frame
     - ``SLVERR``, no effect, ``STATUS`` clear busy set
   * - state or coefficient access while halted
     - performed
   * - ``CLEAR`` while ``RUN`` is set
     - ``SLVERR``, no effect
   * - ``RUN`` while a clear is pending or in progress
     - run waits for the frame start after the clear frame
   * - capture buffer read during a capture
     - ``SLVERR``, data 0
   * - drive word for a cavity in the cycle its slot reads it
     - the slot uses the old entry; the new word waits for the next slot
   * - two drive words for a cavity before its slot
     - the newer is used, one overrun counted
   * - drive FIFO full, only while ``core_clk`` pauses
     - the first 16 words are kept and later words are dropped
   * - a reset alone, and the first access after it
     - see Resets

Partition ports
---------------

Every partition port is registered inside the partition, and all lie on its
west edge. All are on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock and the top's synchronized core reset
   * - ``frame_start``
     - in
     - 1
     - high in frame cycle 0 of every frame (as seen after the input register)
   * - ``ctrl_run``, ``ctrl_clear``
     - in
     - 1, 1
     - the kind of the frame that ``frame_start`` opens; read only with it
   * - ``slot_valid``, ``slot_cavity``
     - in
     - 1, 2
     - a slot for local cavity ``slot_cavity``
   * - ``slot_drive_new``, ``slot_drive_iq``
     - in
     - 1, 32
     - the table's word and its new flag; the partition keeps each cavity's
       last drive and replaces it only when the flag is set
   * - ``noise_sample``
     - in
     - 16
     - the noise sample for address a, in frame cycle a + 1
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - one configuration access, a one-cycle request
   * - ``cfg_rvalid``, ``cfg_rdata``, ``cfg_error``
     - out
     - 1, 32, 1
     - its response, one cycle, for reads and writes alike
   * - ``field_valid``, ``field_cavity``, ``field_iq``, ``field_detuning``
     - out
     - 1, 2, 32, 24
     - one slot's probe word and detuning, at the port 8 cycles after the
       slot inputs
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan

The top has at most one configuration access outstanding per partition, and
the partition answers within 8 cycles. Frame cycle n at the partition is the
cycle in which its registered ``frame_start`` is high for n = 0, so it equals
the top's frame cycle: the top presents ``frame_start`` at the port in cycle
255. The slot of cavity c is at the port in frame cycle 5 + 16c (slot cycle 3),
and its field outputs in frame cycle 13 + 16c.
