Luapula-EVB design plan
=======================

Luapula-EVB is the readout path of an eight-channel digitizer for germanium and
scintillator spectroscopy. Each channel takes 14-bit ADC samples, shapes them
with a trapezoidal filter, triggers on a threshold, and frames a snippet of
samples with a header into its own two-port SRAM. A merge tree drains the
buffered events in timestamp order, up to one 32-bit word per clk_core cycle,
and a page writer packs them into 2 KB pages for the SDRAM controller.

The block is hardened flat in IHP SG13G2 as the level ``evb`` with top module
``evb``. This document is the specification. The ports, registers and the
outcome of colliding requests are in ``interface.rst``, and the findings of the
plan's review are in ``design_review.rst``.

Clocks and modes
----------------

=========  =========  ==========================  =========================================
clock      period     source                      logic
=========  =========  ==========================  =========================================
clk_smp    10.0 ns    ADC front end, west         channels, timestamp counter, SRAM port A
clk_core   8.333 ns   system clock pad, east      readers, merge tree, page writer
clk_reg    50.0 ns    SPI slave, south            register port
scan_clk   40.0 ns    test pad, south             every register in scan shift
=========  =========  ==========================  =========================================

The three functional clocks are asynchronous to each other. Each passes a clock
mux (``evb_clock_mux``) that selects scan_clk when scan_mode is high, so one
tree serves both modes. The signed-off modes are ``func`` (scan_mode = 0,
scan_en = 0) and ``shift`` (scan_mode = 1, scan_en = 1). Capture is not a
signed-off mode.

Resets
------

Each domain has its own active-low reset pin (rst_smp_n, rst_core_n, rst_reg_n).
The pin is taken through a two-stage synchronizer (``evb_reset_sync``) on both
edges, and the synchronizer's output drives every register of the domain. We
synchronize the assertion too, so that the SRAM inputs, the handshake ends and
the write strobes of the register bridges change only just after a clock edge.
An asynchronous assertion could clear an SRAM address register inside the
macro's hold window while a write is active, or clear half of a held payload
while the far domain captures it. A reset therefore needs its clock to run. In
scan_mode the synchronizers are bypassed and the pin drives the domain directly.

A domain's logic is in reset from the second rising edge of its clock after the
pin falls until the second rising edge after the pin rises. In this document
"the domain is in reset" means exactly that interval.

Every handshake between two domains is reset as a unit. Each end is cleared by
its own domain's reset and by the far domain's reset, which reaches it through a
two-stage synchronizer in its own clock (``evb_sync``) as a synchronous clear.
Toggles are synchronized through three stages, one more than the far reset, so
that the clear always arrives before a toggle that a reset has returned to zero,
and a cleared toggle is never taken as a request. Held payloads are not reset.
A payload is therefore captured whole or not at all. Every sender republishes
its message after either reset.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must reach its own domain (two of its own cycles), and every far end of
its handshakes must see it (two more cycles of the far clock) and stay cleared
until the near end has cleared its toggles. The slowest partner is clk_reg at
50 ns, so two of its cycles with one cycle of phase uncertainty take 150 ns. We
round up.

==========  ==============================================  ======================
reset       clocks that must run while it is low             minimum low time
==========  ==============================================  ======================
rst_smp_n   clk_smp, clk_core, clk_reg                       200 ns (20 clk_smp)
rst_core_n  clk_core, clk_smp, clk_reg                       200 ns (24 clk_core)
rst_reg_n   clk_reg, clk_smp, clk_core                       200 ns (4 clk_reg)
==========  ==============================================  ======================

A shorter pulse can leave a far end uncleared, and a pulse with a partner clock
stopped leaves that partner's ends as they were until its clock returns.

What each reset does
~~~~~~~~~~~~~~~~~~~~

rst_smp_n resets every channel, the timestamp counter (to zero) and the clk_smp
end of every handshake. The writers come out of reset closed. In clk_core each
reader, on the far reset, drops every loaded header that the root has not
granted, the merge tree's key registers are cleared, and the root grants
nothing while the far reset is asserted. Events already granted finish
streaming, because their words are in the SRAM and the closed writer cannot
touch them. The reader's far reset acts a fixed number of cycles (the grant
latency) after the root's, so that no grant is in flight when the reader drops
its headers. When a reader has no granted event left, it sets its read pointer
to zero and raises its drained flag. A closed writer opens only when it sees
that flag, through a synchronizer, after its own reset has ended. While closed,
a channel treats its samples as not valid, and its STATUS register shows it.
Reopening is treated like an enable: the window and the accumulator are cleared,
the channel re-arms, and the refill and horizon masks apply again.
Since the drain can be stalled for any time by page_ready or an empty free list,
the minimum reset length covers only the synchronizers, not the drain.

rst_core_n is shared with the SDRAM controller, whose free-page accounting
restarts with it. It abandons the open page and any event being sent, empties
the free list, and resets every reader to an empty buffer. In clk_smp each
writer, on the far reset, abandons the snippet it is framing, sets its pointers
to zero and closes until its reader raises the drained flag again. It keeps a
drop count not yet written into a header, which goes into the next header
written. The controller must hold free_valid low while rst_core_n is low and
for 4 clk_core cycles after it rises (the guard time), because pushes before the
core domain has left reset are lost.

rst_reg_n resets the register port and the clk_reg end of both register
bridges, and, through the far resets, the clk_smp and clk_core ends. A register
access in flight is abandoned. A write that had already been captured by the far
end takes effect whole, otherwise not at all. Registers in clk_smp and clk_core
keep their values.

Channel
-------

Pipeline
~~~~~~~~

The path from the ADC port to the trigger decision is seven clk_smp cycles in
every channel. The valid bit travels with the sample, so the latency does not
depend on gaps. The window, the accumulator and the sample counters advance only
on valid samples.

=====  =============================================================
stage  register contents
=====  =============================================================
1      input register at the west edge (all channels, one valid bit)
2      transport register in the channel's region, valid masked while the
       channel is disabled or closed
3      baseline-subtracted sample, written into the pre-trigger window
4      trapezoid difference from the window taps
5      trapezoid accumulator
6      scaled filter value in Q1.15, threshold and re-arm compares
7      trigger decision with hysteresis and hold-off
=====  =============================================================

Filter
~~~~~~

With the rise length k = 2^r (r from SHAPE.rise) and the flat top m, the
baseline-subtracted sample is x(n) = adc(n) - BASELINE, a signed 15-bit value.
The stage-3 register holds x(n), and the window behind it holds the PRE_DEPTH
values before it. The trapezoid is computed
recursively from the window taps:

.. math::

   d(n) = x(n) - x(n-k) - x(n-k-m) + x(n-2k-m), \qquad s(n) = s(n-1) + d(n)

For a step of height A the accumulator s rises for k samples to kA, holds for m
samples and falls back to zero, so its height does not depend on m. The taps
must fit in the window, so 2k + m <= PRE_DEPTH. The accumulator is 24 bits,
signed, and is the energy.

The filter value for the trigger is y = s >> (r - 1), an arithmetic shift,
saturated to 16 bits. In Q1.15, one is ADC full scale (2^14 counts), so a step
of A counts gives y = 2A / 2^15 once the trapezoid reaches its flat top. We keep
the binary point implied and compare y and the threshold as signed integers, as
in *Fixed point numbers in VHDL*, the post "Fixed point numbers – fractional
notation", and the replies on implied decimal points in *Fixed point number
hardware implementation*. The shift truncates toward minus infinity.

Enabling a channel clears the window, the accumulator and the hold-off count,
and masks triggers until PRE_DEPTH valid samples have refilled the window: the
first PRE_DEPTH valid samples after an enable or a reopen cannot trigger. A
recursive trapezoid whose taps change under a pulse keeps a permanent offset, so
SHAPE, SNIPPET, ENERGY and BASELINE can be written only while the channel is disabled, and
writes to them while it is enabled are ignored.

Trigger
~~~~~~~

The channel is armed after enable. On a valid sample, y >= THRESHOLD while
armed is a crossing, and disarms the channel. y < THRESHOLD - HYSTERESIS (a
compare exact in 18 bits, since THRESHOLD - HYSTERESIS can reach -98,303)
re-arms it. A crossing is a trigger when the hold-off
count is zero, triggers are not masked, and the writer is idle. A trigger
reloads the hold-off count with HOLDOFF, which then counts down on valid
samples: the HOLDOFF valid samples after the trigger's crossing sample c (c + 1
to c + HOLDOFF) cannot trigger, and c + HOLDOFF + 1 can. A crossing during an
event (from the trigger until the last sample of its snippet has been taken)
sets the event's pileup flag. A crossing at any
other time that is not a trigger is ignored apart from disarming the channel.

Triggers are also masked after an enable until the message that carries the
channel's first finite horizon has been acknowledged by its reader (see the
merge rules below).

Timestamp and energy
~~~~~~~~~~~~~~~~~~~~

One 48-bit counter in the west band counts clk_smp cycles. It reads zero in the
cycle after the second rising edge of clk_smp that follows the release of
rst_smp_n, and increments every cycle. TIME_SET_HI loads it. The timestamp of an
event is the counter value in the cycle of the trigger decision, which is the
count of the presentation cycle plus seven unless TIME_SET_HI loads the counter
in between. The energy is the accumulator value of the sample that
comes ENERGY.delay valid samples after the crossing sample (the crossing sample
itself for zero), with the delay limited to the snippet length minus one. The
energy sample may lie beyond the snippet's last sample, and it always reaches
stage 7 before the writer's last take, so the header never waits for it.

Snippet and writer
~~~~~~~~~~~~~~~~~~

A snippet holds L = 2 (SNIPPET.pairs + 1) samples, from 2 to 256. It starts P =
SNIPPET.pre samples before the crossing sample (P from 0 to PRE_DEPTH - 5,
because up to four newer samples are in the window when the writer takes the
first one),
so it contains P pre-trigger samples from the window, the crossing sample, and
L - P - 1 later samples. If P >= L the snippet holds pre-trigger samples only. Samples are packed two per word, the earlier sample in
bits 15:0. Each sample in the snippet is the baseline-subtracted value x,
sign-extended to 16 bits.

At the trigger the writer checks the free space of its 512-word buffer. An event
needs L/2 + 3 words. If it does not fit, it is dropped: nothing is written, and
the drop is counted into the next header (saturating at 511) and into the
DROPPED register. Otherwise the writer reserves three header words, writes the
sample words as pairs complete, and writes the header in the three cycles after
the last sample word. It then advances the commit pointer past the event. The
writer is idle again in the cycle after the last header word.

The writer takes one snippet sample for every valid sample that reaches stage 7
after the crossing sample, so the lag into the window is P + 1 plus the valid
samples in stages 4 to 6. With gap-free input and the crossing sample c, this
gives the following event timing, which the reference model follows.

=================================  ==========================================
samples                            effect of a crossing there
=================================  ==========================================
c + 1 to c + L                     sets the event's pileup flag
c + L + 1 to c + L + 4             ignored (header write and commit)
c + L + 5 and later                can trigger the next event
=================================  ==========================================

Event format
~~~~~~~~~~~~

=====  =======  ================================================
word   bits     field
=====  =======  ================================================
0      31:30    2'b10, the header tag
0      29:27    channel number
0      26       pileup
0      25:17    sample count L
0      16:8     events dropped since the previous header
0      7:0      energy[7:0]
1      31:0     timestamp[31:0]
2      31:16    timestamp[47:32]
2      15:0     energy[23:8]
3 ...  31:0     samples, two per word, earlier sample in 15:0
=====  =======  ================================================

A filler word is 32'hFFFF_FFFF. Its tag bits are 2'b11, so a reader can tell it
from a header.

Buffer and crossings
--------------------

Each channel has one RM_IHPSG13_2P_512x32_c2_bm_bist (``evb_sram``), port A
written on clk_smp and port B read on clk_core. Bit masks are tied to all ones,
the BIST inputs are tied off, and A_DLY and B_DLY are tied high. Pointers are 10
bits (a wrap bit above the 9-bit address).

=============================  ======================================  ========================================
crossing                       scheme                                  bound
=============================  ======================================  ========================================
commit and horizon message     held data, toggle through 3 stages      8.0 ns, hold removed
read pointer, core to smp      Gray code through 2 stages              4.0 ns, hold removed
drained flag, core to smp      level through 2 stages                  8.0 ns
register bridges, both ways    held data, toggle through 3 stages      8.0 ns
reset pins                     two-stage reset synchronizer            8.0 ns
far-domain resets              two-stage synchronizer, near clock      8.0 ns
=============================  ======================================  ========================================

The Gray bound must stay below one clk_core period after both trees' skew is
added, because set_max_delay -ignore_clock_latency leaves skew out: 4.0 + 2 x
0.6 = 5.2 ns < 8.333 ns. No clock groups and no blanket false paths are used.

The commit message is {nolimit, horizon[47:0], commit pointer[9:0]}. The
sender loads it from its current state whenever the previous message has been
acknowledged, so it is republished continuously with a round trip of about 60
ns. The horizon is the earliest timestamp that any later event of the channel
can carry: the timestamp of the snippet being framed, or the counter value when
the writer is idle or closed. A disabled channel sends no-limit instead.

Merge
-----

Readers
~~~~~~~

A reader sits at each SRAM's read pins. It reads headers only below the commit
pointer of the latest message, into two slots, the head and the next. It keeps
the latest message as pending and applies its limit (the horizon, or no-limit)
only once every event committed by that message has been loaded into a slot or
granted. Until then the limit applied before stays. A newer message replaces a
pending one. The load count that is compared with the commit pointer counts
headers in a slot or granted, never a header read still in flight: the merge's
Murphi model shows an overtake by one cycle otherwise. This holds back a horizon and a no-limit flag alike, so neither
ever passes an event that is committed but not yet loaded.

Each reader presents one key to the tree, {present, head, timestamp, channel,
epoch}:

* a loaded head presents its timestamp and can be granted. It carries the
  complement of the epoch of the reader's last grant, so a head dropped at a
  clk_smp reset never reuses a spent epoch;
* with no loaded head, the later of the applied horizon and the timestamp of
  the last granted head is presented as a blocking key, so that a reader's key
  never decreases;
* a granted head stays in the key until the next one replaces it. The root sees
  its epoch as used and treats it as blocking;
* a reader whose applied limit is no-limit and that has no loaded head presents
  no key.

After either reset a reader has applied no message. It raises its started flag
once it has applied the first one, and the root grants nothing until all eight
readers have started. A channel whose first message is late therefore cannot be
overtaken. A disabled channel sends messages too (with no-limit), so every reader
starts while clk_smp runs.

When CORE_CTRL.drain is set, horizons and the started flags are ignored and only
loaded heads are presented. This drains the buffers when clk_smp has stopped.

Tree and root
~~~~~~~~~~~~~

The tree follows the floorplan. Strips A (channels 0 to 3) and B (4 to 7) each
have two registered 2:1 compare stages. Strip A's result runs east along the
middle band and takes one repeater register between the strips, and strip B's
result takes one register to match. The root in the east band is the last registered 2:1 stage.
Every 48-bit compare has its own pipeline stage, so the root sees each reader's
key exactly four cycles late.

Keys are compared by the sign of their 48-bit difference, which is right while
live timestamps lie within 2^47 cycles (16 days) of each other. The counter
wraps after 2^48 cycles (32.6 days), which is harmless. Ties go to the lower
channel, so a blocking key wins a tie against a head of a higher channel. A
missing key loses to every key.

The root grants the smallest key only when it is a head whose epoch differs from
the epoch last granted on that channel (reset to 0, so the first head, with
epoch 1, is fresh). A blocking key, a used epoch or no key
grants nothing that cycle. Keys of one channel never decrease, so a result that
is four cycles old is still a safe lower bound. At most four grants are
outstanding. Grants travel back to the readers through the same registers, so
every reader receives its grant a fixed number of cycles after the root issued
it.

Word stream
~~~~~~~~~~~

A granted reader streams its event: the three header words from its slot, then
the sample words from the SRAM. Read data is registered at once. The strip
stage, the repeater and the root stage are valid/ready register slices with a
two-entry skid, so no ready path crosses the die within one cycle. Each stage
takes words from its inputs in grant order, kept in a small order FIFO, and
moves to the next event after the last word. A channel can be granted its
prefetched next head while its previous event still streams. Since the next
decision is made while the current event streams, a 64-sample event of 35 words
leaves every 35 to 38 cycles, the spare cycles being header reads when one
channel sends several events in a row. An event of any length takes about 10
cycles at least, because a grant mostly waits until the granted channel's next
key has come back through the tree, so with every channel backlogged, events of
fewer than 11 words (16 samples) leave at less than one word a cycle.

Header words are captured from the SRAM's read pins straight into the slots,
so header loads use the read cycles that sample reads leave free. A slot is
freed once its three header words have been sent, so a reader can hold up to
three granted events, which the root's limit of four outstanding grants bounds.

The reader releases an event's words when its last read has been issued. The
pointer that returns to clk_smp is a separate register that steps by one word
per clk_core cycle toward the released position, in Gray code, so that only one
bit changes at a time however far the release jumps. It only moves forward, so
after a drain it wraps round to zero, which can take up to 1,023 cycles (8.5 us)
before the drained flag rises. The drained flag also waits until the reader has
started again, because a first message that commits more than two events could
otherwise never be applied.

Page writer and free list
-------------------------

The page writer packs two words into each 64-bit beat, the earlier word in bits
31:0, and 256 beats into each 2 KB page. It pops a page number from the 32-entry
free list when the first word of a page arrives, and stalls the word stream
while the list is empty. Every beat of a page carries its page number on
page_num.

page_ready is registered at the east edge, and that register drives the enables
of the output beat stage. If page_ready is low in cycle n, page_valid may still
be high in cycles n and n+1 and is low from cycle n+2, so at most two beats go
into the controller's skid buffer.

A flush (CORE_CTRL.flush) stops new grants, waits until every granted event has
passed, and pads the open page to its end with filler words. Whether a page is
open is judged then, so events granted before the flush open a page that is
padded; if no page is open then, a flush does nothing. A flush written while one
is pending is merged with it.

Register port
-------------

The register port in clk_reg serves a four-phase request and acknowledge
handshake. It decodes its own ID and BRIDGE registers. Every other register
lives in the domain that uses it and is reached through one bridge to clk_smp
and one to clk_core. Each bridge carries one held transaction with a toggle
handshake and returns the read data the same way.

An access to a domain that is in reset, as seen through the far reset
synchronizer, is rejected at once. An access that gets no answer within 64
clk_reg cycles is rejected by time-out. A rejected access completes with zero
read data and sets the bridge's sticky rejected bit. After a time-out the bridge
is blocked, and rejects every access to that domain until the stale request is
answered, which returns both ends to equal parity. A write that timed out may
still take effect when the far clock returns.

Floorplan
---------

Utilization is the standard-cell and macro area of the final layout, fill
excluded, over the core area, which is OpenROAD's report_design_area and the
sign-off figure utilisation_pct. The target is 53%, within two points.

The eight SRAMs (685.49 by 219.77 um, every signal pin on the long edge on
Metal2) lie unturned in two rows along the north and south core edges, with
their pins facing the logic between the rows. Every signal layer then runs
freely in both directions over the whole logic region, and no net has to cross
a macro.

=====  =======================  ===========  ========================================
row    channels, west to east   orientation  placement
=====  =======================  ===========  ========================================
north  0, 2, 4, 6               R0           top edge on the core's top edge
south  1, 3, 5, 7               MX           bottom edge on the core's bottom edge
=====  =======================  ===========  ========================================

Both rows use the same x positions. The outer SRAMs are flush with the core's
west and east edges, the first and second and the third and fourth of each row
stand 10 um apart, and the centre gap between the second and third is 60 um
(59.95 um on the site grid). Each SRAM keeps a 40 um keep-out on its pin edge
and 5 um on its sides, which are hard placement blockages, and the rows under
the macros and in the 10 um gaps are removed.

The core width follows from the rows: 4 x 685.49 + 2 x 10 + 60 = 2,821.96 um,
2,822.40 um on the 0.48 um site grid. The height follows from the final
standard-cell area. Synthesis gives 1.070 mm2 with the tie cells, and the first
full pass grew its cells by a factor of 1.40 through scan, the port buffers,
the tree and repair (1.047 mm2 synthesized to 1.49 mm2 final), so we expect
1.465 mm2. With 8 x 0.1507 = 1.205 mm2 of SRAM, 53% needs (1.465 + 1.205) /
0.53 = 5.04 mm2 of core, 1,785.4 um tall, which the 3.78 um row grid rounds to
1,787.94 um (473 rows). With margins of 10.08 and 11.34 um the die is 2,842.56
by 1,810.62 um, 5.147 mm2 (the specification's goal is 4.85 to 5.30 mm2),
with an aspect ratio of 1.57. ``flow/floorplan.tcl`` computes these sizes from
the synthesized netlist.

The logic region between the rows' keep-outs is 1,268.4 um tall (271.11 to
1,539.51 um) and 2,822.4 um wide, 3.58 mm2.

======================  ==================================  ==========================================
region                  position                            contents
======================  ==================================  ==========================================
north channel band      under the north row, 350 um         channels 0, 2, 4 and 6, each under its SRAM
south channel band      over the south row, 350 um          channels 1, 3, 5 and 7, mirrored
middle band, west       x below 250 um                      ADC input registers, timestamp counter
middle band, centre     around x = 1,421 um                 clock muxes, register port, both bridges
middle band, strips     under channels 0 to 3 and 4 to 7    strip A and strip B 4:1 stages, repeater
middle band, east       x above 2,450 um                    2:1 root, page writer, free list, page ports
======================  ==================================  ==========================================

The registers that drive an SRAM input or take an SRAM output (the writer's
address, data and strobes, the reader's address and its header and sample
registers on B_DOUT) and the tie cells of the unused SRAM inputs (BIST, bit
masks, A_DLY and B_DLY) are put in the rows just outside the pin keep-out, each
near its pin, before global placement, and held there while the placer runs.
That is 276 registers and 256 tie cells for each SRAM, in nine rows. They draw
each channel's writer and reader to its own SRAM, keep every SRAM read output
on the registers at the pins, and keep the tie nets 40 um long.

ADC pins are on the west edge between the rows, channels 0, 2, 4 and 6 in the
upper half from the top down and 1, 3, 5 and 7 in the lower half from the
bottom up, with clk_smp, rst_smp_n and adc_valid at mid-height. The page and
free-page pins are on the east edge within 300 um of mid-height, with clk_core
and rst_core_n at mid-height. The register and scan pins, clk_reg, rst_reg_n
and scan_clk, 104 in all, are on the south edge inside the centre gap, on
Metal2 and Metal4 at 0.96 um (124 places).

Clock structure
---------------

clk_smp's and clk_core's clock muxes stand side by side at the die centre
(1,399 and 1,442 um, at mid-height), and clk_reg's above the south centre gap
beside the register port (1,422, 291 um). clk_smp enters at mid-height on the
west edge and clk_core at mid-height on the east edge, and each trunk runs 1.40
mm along mid-height to its mux. scan_clk enters in the middle of the south centre
gap, 0.92 mm from the central muxes and 0.29 mm from clk_reg's, and its three
branches carry the same number of inverters. The trunks, the root nets and the
H-tree are routed with a non-default rule of double width and spacing.

The trunks and the H-tree are built of 16x inverters, an even number on every
path. At the slow corner a 16x inverter switches in 0.07 ns and a 16x buffer in
0.14 ns with the same load, so the inverters halve the delay of the fixed part
of the tree. A trunk takes an inverter about every 350 um, four on the 1.40 mm
trunks, and each mux drives one 16x inverter right at its output.

Below each central mux the H-tree is placed by script:

- the root inverter at the mux;
- one node at mid-height in each half, at the mean x of that half's regions;
- in each half, a node for the north band, one for the middle band and one for
  the south band;
- a region node (16x buffer) at the centroid of the registers and clock gates
  of each channel region and of each half of the middle band under every SRAM.
  A region with more than eight loads is split by position into as many nodes
  as it needs.

Every node up to the band nodes is a 16x inverter, and the trunks, the roots
and the H-tree nets take the double-width rule. No branch of the H-tree is
longer than 720 um, which a 16x inverter drives unrepeated.

Leaves and local trees
~~~~~~~~~~~~~~~~~~~~~~

Placement packs the logic into the middle of each region, so a leaf at a fixed
region centroid takes whatever lies there. On r09 clk_smp's leaf 1_upper took
548 registers and 19 gates and 3_north 10 registers, and clk_core's 0_upper a
single register. The tree builder's trees below them and behind the gates took
3,574 8x buffers and ran to 1.42 ns, and the small leaves were brought up to
the large ones with 16x balance buffers. In release 1.1 the leaves follow the
sinks, and the flow builds the local trees itself:

- Each region node drives at most eight loads: the register leaves, one 8x
  inverter for each group of at most eight clock gates, and one 8x inverter for
  each SRAM clock pin whose pin edge faces the region.
- A region's free registers are split by recursive bisection along the longer
  side of their bounding box into clusters of at most 64 registers. Each
  cluster takes an 8x inverter at its centroid.
- Below a leaf, the registers are split again into groups of at most eight,
  each with a 4x buffer at its centroid (8x where the group spreads over more
  than 250 um, for the clock slew limit of 150 ps at typical), so every
  register sits one buffer below its leaf.
- Each clock gate drives an 8x buffer beside it, which drives the gate's
  registers in the same way, through 8x buffers above the groups where the gate
  has more than 64 registers.

The region node, the leaf, gate-group or SRAM inverter and the three inverters
above make four inversions to every sink. The tree builder is no longer used.

Skew allocation
~~~~~~~~~~~~~~~

Skew is allocated, not left to the tree builder:

- Each domain's branches (register leaves and clock gates) are brought to one
  target arrival, the 95th percentile of the branches, so that the latest sink,
  which sets the insertion, stays where it is. A gated branch takes the gate and
  its buffer more than a register leaf (about 0.35 ns at slow). A register leaf
  takes 4x buffers after its inverter, on the net to its local tree, and a gate
  takes 2x buffers in front of its clock pin, so neither changes the load on the
  tree above it.
  A gate later than the target moves to an earlier net of its tree. The
  balance runs in rounds of at most the branch's lag over 0.2 ns, and a branch
  that ends more than 0.08 ns late loses its last buffer.
- A register more than 0.1 ns ahead of its domain's target takes a 2x buffer at
  its clock pin.
- Each domain's SRAM clock pins form one early group. A pin's own inverter at
  its region node arrives about 0.4 ns ahead of the registers below the same
  node (two cells and the wire less), and 4x buffers in front of the pin bring
  it to 0.2 ns ahead of the domain's earliest register. No SRAM pin shares a net
  with registers or gates. At the fast corner the same lead is about 0.09 ns,
  and the delay cells at the SRAM inputs are sized on both corners.
- The page-port registers get no early branch, because the port budgets count
  from the mean arrival of clk_core at the block's registers.

On r09's final layout the SRAM group led the registers only in the means
(0.287 and 0.268 ns). The earliest register came 0.001 ns after the latest SRAM
pin in clk_smp and 0.028 ns before it in clk_core, and the SRAM inputs took 559
delay cells.

The SRAM input hold is 1.04 ns (A_DIN) and up to 0.97 ns (addresses) at the slow
corner, and about 0.43 ns at the fast one, while a flop's clock-to-output is
under 0.3 ns. With the SRAM clock 0.2 ns early, about 0.6 ns remains at the slow
corner. Each SRAM data, address and control input whose hold is short after the
tree takes a delay cell (sg13g2_dlygate4sd3_1) at the pin, and a second one where
the first is not enough. The hold report counts them under macro pins.

Clock wire estimate
~~~~~~~~~~~~~~~~~~~

The tree step judges the tree on wires estimated from placement. The estimate
prices a net as clock wire only if its type is CLOCK and it drives no sink's
clock pin. The nets that the tree scripts create were SIGNAL (489 of the 4,586
clock nets on r09), so the trunks, the H-tree and the region nets were priced
at the signal value, and the platform's clock value, 2.49 ohm/um, is about
Metal2's, while the routed clock nets run mostly on Metal4 and Metal5. The flow
now marks every net of the clock network CLOCK before each estimate and prices
clock wires at Metal4's layer values (0.63 ohm/um, 0.166 fF/um). The leaf nets
keep the signal value (2.07 ohm/um, 0.173 fF/um), close to what these short
nets extract to.

On r09's tree the insertion of every domain then reads within 0.07 ns of the
final layout, in both modes and at both corners (``runs/r10_clock_estimate.rst``).
The parts agree less well than the sum: the H-tree part reads about 0.05 ns
late and the local part up to 0.06 ns early. Both corners take the same wire
values. The SRAM antenna diodes of global routing now also go on the SRAM
clock pins, whose nets are CLOCK.

Clock power
~~~~~~~~~~~

Sign-off's power check counts as clock power every cell of the clock network:
the tree, the muxes and the clock gates, with the switching of the nets they
drive, so the clock pins of the registers, gates and SRAMs count as load of
their drivers. r09's 28.89 mW on the workload (typical corner) split by part:

=============================================  =====  =========
part                                           cells  power (mW)
=============================================  =====  =========
local trees of the tree builder (8x buffers)   3,574  19.73
dummy loads of the tree builder                  648   0.39
branch balance, 16x after the leaves             167   3.13
branch balance, 2x at gates and registers        364   1.09
SRAM pin buffers (4x)                              5   0.03
fanout splits (8x)                                56   1.05
gate-group buffers and inverters                  85   1.56
clock gates                                      257   0.56
leaf inverters                                    33   0.26
early tap buffers (8x)                             4   0.06
H-tree, roots, muxes and trunks                   30   1.05
=============================================  =====  =========

The local trees take 68% of the clock power, and every one of their buffers
is 8x, because the tree builder characterized and placed only its largest
buffer. Of the 12.03 mW of switching, the clock wires take 5.32 mW, the inputs
of tree cells 3.28 mW, the 13,181 register clock pins 2.96 mW, the gates'
clock pins 0.21 mW and the dummy loads 0.26 mW (``make clock-power``,
``runs/r09_clock_power.txt``).

The floor that no tree can go below is the switching of the sinks' own clock
pins (registers, gates and SRAMs, 3.17 mW) and the clock gates' internal power
(0.51 mW), 3.68 mW in all. The rest, 25.2 mW, is the tree. The registers'
internal power from their clock pins (26.1 mW) lies outside the clock figure,
in the sequential group, and no tree changes it. The target is 25.0 mW, a goal
on clock_power_mw in ``signoff/evb.toml``, well above the floor. Smaller
buffers in the local trees (their internal power and input capacitance),
shorter local trees below clusters of equal load, and fewer and smaller balance
buffers are the levers, in that order.

Budget
~~~~~~

The budget at the slow corner, with release 1.0's tree (run r09) after the tree
step on the corrected estimate and on its final layout, and the tree of
release 1.1 after the tree step (run r10d), each at the domain's latest sink in
func mode (``scripts/clock_report.py``):

=====================================  ======  ===============  ===============  ===============
part                                   budget  r09 tree step    r09 final        r10d tree step
=====================================  ======  ===============  ===============  ===============
pin to central mux, 1.40 mm            0.65    0.43 / 0.42      0.37 / 0.43      0.43 / 0.42
mux and its output driver              0.35    0.44 / 0.45      0.42 / 0.43      0.44 / 0.45
H-tree levels to the leaf's output     0.8     0.51 / 0.60      0.23 / 0.56      0.77 / 0.66
local tree and balance buffers         0.5     1.14 / 1.09      1.42 / 1.08      0.77 / 0.78
sum, clk_smp / clk_core                2.3     2.51 / 2.56      2.44 / 2.50      2.41 / 2.30
=====================================  ======  ===============  ===============  ===============

(ns, clk_smp / clk_core.) The parts split where the latest sink's branch
leaves the H-tree, so the balance buffers behind a leaf count as local. The
release 1.1 tree carries its depth in the H-tree and region nodes, and its
local part, one buffer below a leaf or a gate's buffer and its groups, is still
over its share by the gates and the balance that matches them. r09's final
layout reads 2.443, 2.496 and 1.405 ns of insertion in func and up to 2.581 ns
in shift against 2.7 ns, and its skew over all sinks 0.493 and 0.478 ns at slow
against 0.6 ns.

Scan
----

Eight chains, one for each channel region, are topped up with an eighth of the
clk_core and clk_reg registers so that their lengths agree within 10%. A lockup
latch (sg13g2_dllrq_1) sits at each change of domain along a chain. No chain
ends on a synchronizer's first stage. Chains are ordered by placement, and their
ports (scan_in, scan_out, scan_en, scan_mode) are declared in the RTL, with
scan_out tied low until the chains are stitched.

Power grid
----------

Metal1 rails carry the standard cells. TopMetal1 straps, 3 um wide, a VDD and
a VSS strap every 40 um, run north to south over the whole core and are the
block's supply pins, which the chip's TopMetal2 grid crosses. The block uses no
TopMetal2, and the static drop limit is 3% per rail.

The unturned SRAM's supply pins are north-south Metal4 bars: VDD! within 47 um
of the pin edge (the periphery), VDDARRAY! beyond 53 um and VSS! over the whole
height. Metal5 straps, 4 um wide, cross every SRAM east to west every 20 um,
VSS and VDD in turn, with full via arrays onto the bars and up to the TopMetal1
straps. One VDD strap lies inside the periphery band, 24 to 28 um from the pin
edge in the north row and 32 to 36 um from it in the south row, and the others
lie over the array. No signal needs Metal5 over an SRAM in this floorplan.

Size
----

The window depth PRE_DEPTH drives the area most. We synthesized the full design
at three depths with the flow's synthesis script (slow corner, before scan and
placement) and set PRE_DEPTH to 8, the depth that comes nearest the planned
31,500 placed cells.

=========  =============  ==========  ======================
PRE_DEPTH  cells          registers   cell area (mm2)
=========  =============  ==========  ======================
8          58,349         13,171      1.047
16         67,134         14,171      1.162
32         85,350         16,131      1.391
=========  =============  ==========  ======================

Every depth is about twice the planned size. The plan's register estimates were
low for the readers (599 registers each against 230, mostly the two header slots
and the read FIFO that full throughput needs), the channels (902 at PRE_DEPTH 16
against 730, from the registers that keep each stage to one adder) and the free
list (546). Nothing was cut to reach the plan. At PRE_DEPTH 8 the rise length is
at most 4 samples and the pre-trigger window at most 3 samples.

Budgets
-------

==========================  ============================================================
item                        estimate or measure
==========================  ============================================================
registers                   13,171 at PRE_DEPTH 8, from the first synthesis (the first
                            estimate of 9,100 was low for the readers, the channels and
                            the free list)
cells                       58,390 synthesized at PRE_DEPTH 8, against the 31,500 first
                            estimated; the cell limit is 63,000
standard-cell area          1.070 mm2 synthesized with the tie cells, 1.332 mm2 placed
                            with scan, 1.471 mm2 on the final layout (r09)
SRAM area                   8 x 0.1507 = 1.205 mm2
core at 53%                 (1.465 + 1.205) / 0.53 = 5.04 mm2, 5.046 mm2 on the grids
page output path            8.333 - 5.4 - 0.25 = 2.68 ns from the clock to the port, so
                            the output registers sit at the east edge
SRAM read path              6.6 to 7.0 ns access with derate at the slow corner, about
                            0.6 ns of margin before the clock offset
SRAM fast view              characterized at -55 C, not -40 C, so macro figures at the
                            fast corner rest on that view
hold buffers                at most 8% of standard-cell area in each mode and corner
==========================  ============================================================

Known risks
-----------

The figures below are from the final layout of the release (run r09) with the
views' extracted SPEF and 5% derate, read by ``make risk-figures``
(``scripts/risk_figures.tcl``, one session a mode and corner), with the hold
buffers from ``runs/r09_hold_closure.rst``.

Page port. The output budget leaves 8.333 - 5.4 - 0.25 = 2.68 ns from the mean
clk_core arrival to the pins. The output registers sit at the east edge, and the
worst output (page_num[13]) has 1.900 ns of setup slack at the slow corner
and 2.356 ns at fast. page_ready is registered at once (page_ready_q, 1.196 ns
of setup slack from the pin at slow), and the worst path through the
registered ready, which fans out through the page writer's take logic, the beat
stage and the free list, has 0.766 ns of setup slack at slow (to the free
list's level_q[4]).

Macro-to-flop hold. The read data reach the registers at the SRAM pins with
plenty of hold: the worst hold slack from an SRAM output is 2.145 ns at the fast
corner. The cost falls on the other direction, into the SRAM inputs: the
earliest registers of the balanced tree arrive about as early as the latest
SRAM clock pin instead of 0.2 ns after it, and 559 delay cells sit at the pins
(0.62% of the cell area). The worst hold slack there is 0.031 ns at the fast
corner (A_ADDR[7] of SRAM 0) in both modes, and 0.117 ns at slow.

East-edge inputs. page_ready, free_valid and free_num have a minimum input
delay of 0.5 ns against a mean clk_core arrival of 0.978 ns at the fast
corner (sign-off's figure, without the derate). 18 hold buffers serve them, and the worst hold slack is 0.719 ns in
func and 0.231 ns in shift at the fast corner (free_num[14]).

Scan chains across trees. In shift every register runs on scan_clk, and a
chain or a crossing's payload passes from the clk_smp tree into the clk_core
tree. 410 hold buffers serve those paths in shift (0.455% of the cell area),
229 of them on the channel readers' commit links, and 56 more serve
scan-data inputs in both modes. The worst hold slack in shift is 0.031 ns at
the fast corner, at an SRAM input, so every crossing and chain path has at
least that.

48-bit compares. The 322 registers behind the timestamp compares of the merge
tree keep 2.595 ns of setup slack at the slow corner before and after the ECO's
hold repair, none was pushed below zero, and 2.548 ns remain on the final
layout's extracted wires.

Verification plan
-----------------

The Python reference model (``model/evb_model.py``) takes ADC samples and
register settings to events and page beats. The self-checking testbench
(``tb/``) is written from this document and the model. Its runs, assertions
and the cases taken from the design review and from the Murphi models are
listed in ``tb/README.rst``. The merge's ordering protocol is model-checked in
Murphi (``model/murphi``) by ``make model``.

RTL freeze
----------

The RTL is frozen at commit 8737e76, the RTL of every flow run since r01. The
first full pass to GDS (r06) called for no RTL change: sign-off's equivalence,
RTL, structure and crossing checks pass on its netlist. A later change to
``rtl/`` must name, in its commit message, the report, review finding or failing
test that calls for it.
