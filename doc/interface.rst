Luapula-EVB interface
=====================

This is what chip integration and a testbench see at the ports and registers of
``evb``. The design behind it is in ``plan.rst``.

Ports
-----

=====================  ===  =====  ========  =============================================
port                   dir  width  clock     function
=====================  ===  =====  ========  =============================================
clk_smp                in   1                sample clock, 100 MHz
clk_core               in   1                core clock, 120 MHz, shared with the controller
clk_reg                in   1                register clock, 20 MHz
scan_clk               in   1                scan shift clock, 25 MHz
rst_smp_n              in   1      async     clk_smp domain reset, active low
rst_core_n             in   1      async     clk_core domain reset, active low
rst_reg_n              in   1      async     clk_reg domain reset, active low
adc_data               in   112    clk_smp   channel n at bits 14n+13:14n, unsigned
adc_valid              in   1      clk_smp   qualifies all eight samples of the cycle
page_valid             out  1      clk_core  a beat is transferred in this cycle
page_ready             in   1      clk_core  low asks the block to stop
page_data              out  64     clk_core  beat, earlier word in bits 31:0
page_num               out  16     clk_core  page number of the beat
free_valid             in   1      clk_core  pushes free_num into the free list
free_num               in   16     clk_core  a free page number
reg_req                in   1      clk_reg   request, four-phase
reg_write              in   1      clk_reg   1 for a write
reg_addr               in   16     clk_reg   register address
reg_wdata              in   32     clk_reg   write data
reg_rdata              out  32     clk_reg   read data, valid while reg_ack is high
reg_ack                out  1      clk_reg   acknowledge, four-phase
scan_mode              in   1      static    1 selects scan_clk for every register
scan_en                in   1      static    1 shifts the scan chains
scan_in                in   8      scan_clk  chain inputs
scan_out               out  8      scan_clk  chain outputs
=====================  ===  =====  ========  =============================================

Timing at the ports is given against the mean clock arrival at the block's
registers.

=========================  =================  ====================================
ports                      input delay (ns)   output delay (ns)
=========================  =================  ====================================
adc_data, adc_valid        0.8 to 4.0
page_ready, free_*         0.5 to 5.4
page_valid, page_data,                        5.4 (min 0.0)
page_num
reg_*                      0.0 to 20.0        0.0 to 20.0
scan_in, scan_out (shift)  0.0 to 20.0        0.0 to 20.0
=========================  =================  ====================================

Inputs are driven by an sg13g2_buf_4 and outputs see 20 fF.

ADC port
--------

adc_valid qualifies all eight samples of the cycle in which it is high. Samples
presented while the clk_smp domain is in reset, or while a channel is disabled
or closed, are ignored by that channel. The trigger decision comes exactly seven
clk_smp cycles after the crossing sample is presented, in every channel. The
event's timestamp is the counter value in the cycle of the trigger decision,
which is the count of the presentation cycle plus seven unless TIME_SET_HI loads
the counter in between.
The counter reads zero in the cycle after the second rising edge of clk_smp that
follows the release of rst_smp_n.

Page port
---------

A beat is transferred in every cycle in which page_valid is high. page_ready is
a stop request: if it is low in cycle n, page_valid may be high in cycles n and
n+1 and is low from cycle n+2, so the controller's skid buffer must hold two
beats. After page_ready returns high in cycle m, beats resume from cycle m+2 at
the earliest.

Every page has exactly 256 beats, all with the same page_num, and pages follow
each other without a marker. An event can straddle a page boundary. The words
of a page are the event stream in order: a header, its sample words, the next
header, and so on. A flushed page ends with filler words (32'hFFFF_FFFF). A
reader parsing a page takes a word with tag 2'b10 in bits 31:30, where a header
is due, as a header, and a filler word as the end of the page's data.

Words leave in pairs, so the last word of an odd-length stream waits in the
block until the next event or a flush.

Free-page return
----------------

free_valid pushes free_num into the 32-entry free list in every cycle in which
it is high. The list is first in, first out, and is popped when the first word
of a page arrives. A page waits while the list is empty, which stalls the merge.
A push is dropped when the list holds 32 entries and no pop happens in the same
cycle, and it then sets CORE_STATUS.overflow.

The controller must hold free_valid low while rst_core_n is low and for 4
clk_core cycles after it rises. Every push in that time is lost.

Register port
-------------

The master raises reg_req with reg_write, reg_addr and reg_wdata stable. The
block raises reg_ack with reg_rdata valid, and reg_rdata is zero when the access
is a write. The master then lowers reg_req, and the block lowers reg_ack. The
block takes a new request only after reg_ack has fallen. While the clk_reg
domain is in reset, reg_ack stays low and requests wait. clk_reg may stop
between accesses, but must run while any reset pin is low, since a reset without
it can repeat the last register access.

Addresses are word addresses. reg_addr[15:12] selects the domain.

========  ==========  ========================================================
range     domain      contents
========  ==========  ========================================================
0x0xxx    clk_reg     ID and BRIDGE
0x1xxx    clk_core    merge, page writer and free list
0x2xxx    clk_smp     timestamp counter and channels
others                reads return zero, writes are ignored, no rejection
========  ==========  ========================================================

An access to clk_smp or clk_core is rejected when that domain is in reset as seen
from clk_reg (BRIDGE.smp_in_reset and core_in_reset, which follow the domain's
own reset by two clk_reg cycles), and after a time-out of 64 clk_reg cycles. A
request that is still high when the clk_reg domain leaves reset is served as a
new access. A rejected access completes normally on
the port with zero read data, and sets a sticky bit in BRIDGE. After a time-out,
the bridge is blocked and rejects every access to that domain at once until the
late answer has arrived. A write that timed out may still take effect when the
domain's clock returns. Unmapped addresses inside a domain read as zero, and
writes to them are ignored.

Registers
---------

Access is RW (read and write), RO (writes ignored), W (write only, reads as
zero) or W1C (write one to clear).
Fields not listed read as zero.

Register port (clk_reg)
~~~~~~~~~~~~~~~~~~~~~~~

=======  ===========  ======  =====  =============================================
address  register     bits    type   field
=======  ===========  ======  =====  =============================================
0x0000   ID           31:0    RO     32'h4556_4201
0x0001   BRIDGE       0       W1C    smp_rejected: an access to clk_smp was rejected
                      1       W1C    core_rejected
                      4       RO     smp_blocked: waiting for a late answer
                      5       RO     core_blocked
                      8       RO     smp_in_reset, as seen from clk_reg
                      9       RO     core_in_reset
=======  ===========  ======  =====  =============================================

Core (clk_core)
~~~~~~~~~~~~~~~

=============  ============  ======  =====  ==========================================
address        register      bits    type   field
=============  ============  ======  =====  ==========================================
0x1000         CORE_CTRL     0       RW     drain: ignore horizons, send loaded heads
                             1       W      flush: write 1 to pad the page open once every granted event has passed; merged with a pending flush
0x1001         CORE_STATUS   5:0     RO     free list level, 0 to 32
                             8       W1C    overflow: a free-page push was dropped
                             9       RO     page open
                             10      RO     flush pending
0x1002         PAGES         31:0    RO     pages completed since core reset
0x1003         EVENTS        31:0    RO     events since core reset, counted when the last word enters the page writer (see Page port)
0x1010 + n     READER_n      9:0     RO     read pointer of channel n
                             19:10   RO     commit pointer of the latest message
                             20      RO     head loaded
                             21      RO     no-limit applied
                             22      RO     drained flag: set once the reader has applied its first message after a reset with its read pointer at zero; cleared by a clk_smp or a clk_core reset
=============  ============  ======  =====  ==========================================

Sample (clk_smp)
~~~~~~~~~~~~~~~~

Channel n's registers are at 0x2100 + 0x10 n.

==================  ============  ======  =====  =========================================
address             register      bits    type   field
==================  ============  ======  =====  =========================================
0x2000              TIME_LO       31:0    RO     counter[31:0]; a read captures all 48 bits
0x2001              TIME_HI       15:0    RO     counter[47:32] of the last TIME_LO read; zero until the first TIME_LO read after a clk_smp reset
0x2002              TIME_SET_LO   31:0    RW     value for counter[31:0]
0x2003              TIME_SET_HI   15:0    W      loads the counter with {data, TIME_SET_LO}
0x2100 + 0x10 n     CTRL          0       RW     enable
0x2101 + 0x10 n     STATUS        0       RO     enabled (takes effect at an event boundary)
                                  1       RO     closed after a reset
                                  2       RO     busy: framing or writing a header
                                  3       RO     armed
                                  4       RO     triggers masked (window refill, or the first finite horizon not yet acknowledged)
0x2102 + 0x10 n     SHAPE         2:0     RW     rise r, k = 2^r, r from 1 to log2(PRE_DEPTH/2)
                                  12:8    RW     flat top m, with 2^(r+1) + m <= PRE_DEPTH
0x2103 + 0x10 n     THRESHOLD     15:0    RW     signed Q1.15
0x2104 + 0x10 n     HYSTERESIS    15:0    RW     unsigned Q1.15
0x2105 + 0x10 n     HOLDOFF       15:0    RW     h: valid samples c + 1 to c + h after a trigger's crossing sample c cannot trigger
0x2106 + 0x10 n     SNIPPET       6:0     RW     pairs: L = 2 (pairs + 1) samples
                                  20:16   RW     pre: pre-trigger samples, 0 to PRE_DEPTH - 5
0x2107 + 0x10 n     ENERGY        7:0     RW     delay in valid samples after the crossing
0x2108 + 0x10 n     BASELINE      13:0    RW     subtracted from every sample
0x2109 + 0x10 n     DROPPED       15:0    RO     events dropped since the clk_smp reset, saturating
0x210A + 0x10 n     COMMITTED     15:0    RO     events committed since the clk_smp reset, wrapping
==================  ============  ======  =====  =========================================

The STATUS bits are not one snapshot: at a trigger, armed falls one clk_smp
cycle before busy rises.

This revision has PRE_DEPTH = 8, so r is 1 or 2, m is at most 8 - 2k, and pre is
at most 3.

SHAPE, SNIPPET, ENERGY and BASELINE can be written only while the channel is
disabled (STATUS.enabled = 0). A write to them while it is enabled is ignored,
and so is a SHAPE or SNIPPET write whose values break the limits above. The
access still completes normally. THRESHOLD, HYSTERESIS and HOLDOFF apply to
every valid sample presented after reg_ack of the write rises; a sample already
in the channel's pipeline can see either value.

Reset values: CTRL.enable = 0, SHAPE r = 1 and m = 0, THRESHOLD = 16'h7FFF,
HYSTERESIS = 0, HOLDOFF = 0, SNIPPET pairs = 31 (64 samples) and pre = 0, ENERGY
= 0, BASELINE = 0, TIME_SET_LO = 0, CORE_CTRL = 0.

Requests that meet
------------------

===============================================  ==========================================================
case                                             outcome
===============================================  ==========================================================
page_ready low in the cycle of a page change     the beat stage stops as above. The new page's number was
                                                 popped with its first word and is kept
free push and pop in one cycle, list full        both take effect, the level stays 32
free push into a full list, no pop               dropped, CORE_STATUS.overflow set
page start with an empty list                    the stream waits, nothing is lost
two register requests                            cannot meet, the port takes one at a time
write to SHAPE, SNIPPET, ENERGY or BASELINE      ignored while enabled, the access completes
while the channel runs
write to THRESHOLD, HYSTERESIS, HOLDOFF while    applies to valid samples presented after reg_ack rises
the channel runs
disable or enable during an event                takes effect after the event's header is written; only
                                                 CTRL.enable at the event boundary counts, so an enable
                                                 after a disable within one event changes and clears
                                                 nothing
access to a domain in reset                      rejected at once, zero data, sticky bit set
access to a domain whose clock has stopped       rejected after 64 clk_reg cycles, bridge blocked until the
                                                 late answer; a timed-out write may take effect later
TIME_SET_HI write during a snippet               the counter jumps, timestamps follow the new count
TIME_SET_HI load backward, or 2^47 or more       not allowed: load the counter backward, or 2^47 or more
ahead                                            ahead, only while every channel is disabled and its events
                                                 have left the page port
flush during an event                            applies after every granted event has passed
trigger while the buffer lacks space             event dropped, counted into the next header
===============================================  ==========================================================

Resets against transfers
------------------------

============  ======================  ===========================================================
reset         transfer                outcome
============  ======================  ===========================================================
rst_smp_n     snippet being framed    lost, not counted
rst_smp_n     event being streamed    finishes, with every granted event
rst_smp_n     loaded, not granted     dropped
rst_smp_n     register access to smp  rejected; a write captured before the reset is whole
rst_core_n    open page               abandoned, page_valid low within three clk_core cycles of
                                      the pin falling
rst_core_n    snippet being framed    lost; every buffer is emptied
rst_core_n    free-page pushes        lost while the pin is low and for 4 cycles after
rst_core_n    register access to      rejected
              core
rst_reg_n     register access         abandoned, reg_ack low; a write captured by the far end
                                      before the reset takes effect whole
any           access in the first     served normally once the domain has left reset
              cycle after the reset
============  ======================  ===========================================================
