Integration notes
=================

These notes are for the chip that places ``evb``. Port and register behaviour is
in ``interface.rst``.

Clocks and port timing
----------------------

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. The chip's trees for the SDRAM controller, the ADC
front end and the register master must therefore match the block's mean
insertion below, or take the difference out of their own budgets. The figures
are from the final layout of the release (run r09), measured from the block's
clock pin. The means are sign-off's clock arrival figures (``report.json`` of
``signoff run --release`` on r09), without the 5% derate; the latest arrivals
are those of ``make clock-final`` over every register, latch and SRAM clock
pin, with the derate. ``make risk-figures`` reads the means with the derate
4 to 5% higher (2.289, 2.358 and 1.341 ns at slow in func). In shift every
register runs on scan_clk, and the figures are those of scan_clk over all
three muxes.

=====  ==========  ===============  ===============  ===============
mode   clock       slow, mean/max   typical, mean    fast, mean/max
=====  ==========  ===============  ===============  ===============
func   clk_smp     2.180 / 2.443    1.391            0.950 / 1.079
func   clk_core    2.250 / 2.496    1.437            0.978 / 1.092
func   clk_reg     1.284 / 1.405    0.808            0.538 / 0.582
shift  scan_clk    2.296 / 2.581    1.464            0.998 / 1.139
=====  ==========  ===============  ===============  ===============

Times are in ns. The skew over all sinks of a functional domain is at most
0.493 ns at slow and 0.197 ns at fast (``make clock-final``).

==================================  ===========  ==================  =================================
ports                               clock        budget (ns)         registers behind them
==================================  ===========  ==================  =================================
adc_data, adc_valid                 clk_smp      in 0.8 to 4.0       ``u_adc_input`` sample registers
page_ready, free_valid, free_num    clk_core     in 0.5 to 5.4       ``page_ready_q``, the free list's
                                                                     push registers
page_valid, page_data, page_num     clk_core     out 0.0 to 5.4      the page writer's beat and page
                                                                     number registers, at the east edge
reg_req, reg_write, reg_addr,       clk_reg      in 0.0 to 20.0      the register port's request
reg_wdata                                                            registers
reg_rdata, reg_ack                  clk_reg      out 0.0 to 20.0     ``read_word_q``, ``done_q``
scan_in, scan_out, and in shift     scan_clk     0.0 to 20.0 each    the first and last flop of each
every functional port                            way                 chain
==================================  ===========  ==================  =================================

The worst page output has 1.900 ns of setup slack at the slow corner, and the
worst east-edge input 0.719 ns of hold slack at the fast corner in func and
0.231 ns in shift (``make risk-figures``). The page-port registers lie within
sign-off's 300 ps window of the mean arrival (sign-off's clocks items).

Resets
------

Each reset needs its own clock and its partners' clocks running while it is low
(``plan.rst``, Resets). The synchronizers take both edges of the pin, so a
domain is in reset from the second rising edge of its clock after the pin falls
until the second rising edge after it rises.

==========  ==========================  ==================  ======================================
reset       clocks running while low    minimum low time    after the rise
==========  ==========================  ==================  ======================================
rst_smp_n   clk_smp, clk_core, clk_reg  200 ns              register accesses to clk_smp are
                                                            rejected until the domain has left
                                                            reset as seen from clk_reg
rst_core_n  clk_core, clk_smp, clk_reg  200 ns              free_valid held low for 4 clk_core
                                                            cycles, then the free pages pushed
                                                            again
rst_reg_n   clk_reg, clk_smp, clk_core  200 ns              a request still high is served as a
                                                            new access
==========  ==========================  ==================  ======================================

The three releases are independent of each other, because every handshake end
is cleared by both its own and the far domain's reset.

clk_reg, from the SPI slave, may stop between register accesses, but must run
while any reset pin is low, since a reset without it can repeat the last
register access.

rst_core_n is shared with the SDRAM controller. Every free-page push while the
pin is low and for 4 clk_core cycles after it rises is lost, so the controller
must hold free_valid low over that time and then push its free pages again. An
open page is abandoned, and page_valid is low within three clk_core cycles of
the fall.

The controller's skid buffer must take two beats after it lowers page_ready,
because the block registers page_ready before it stops the page writer.

The reset pins are asynchronous and reach only the reset synchronizers in
functional mode. Sign-off bounds their delay to 8 ns and checks no hold on them.

Scan
----

scan_mode selects scan_clk for every register and bypasses the reset
synchronizers. In shift, scan_en is high, the three reset pins must be held
high, and scan_clk runs at up to 25 MHz with the scan ports budgeted 20 ns each
way. Capture is not a signed-off mode.

Each chain runs from scan_in[n] to scan_out[n]. Where a chain changes clock
domain, a lockup latch (sg13g2_dllrq_1, reset tied inactive) holds the last bit
of the earlier domain for half a cycle. The lengths below are those of the
stitched netlist of the placement that r07, r08 and r09 share
(``reports/scan_chains.txt``).

=====  ======  =======  ==========================
chain  length  lockups  domains along the chain
=====  ======  =======  ==========================
0      1,647   2        clk_smp, clk_core, clk_reg
1--5   1,647   1        clk_smp, clk_core
6      1,642   2        clk_smp, clk_core, clk_reg
7      1,647   1        clk_smp, clk_core
=====  ======  =======  ==========================

A full load takes 1,647 scan_clk cycles, 65.9 us at 25 MHz.

Timing exceptions
-----------------

Every exception of the two modes is listed here with its reason. The same
reason stands beside each one in ``constraints/``.

======  ==============================================  ===============================  ==========================================================
mode    exception                                       applies to                       reason
======  ==============================================  ===============================  ==========================================================
func    case analysis scan_mode = 0, scan_en = 0        the clock muxes, scan muxes      selects the functional clocks and closes the scan inputs
shift   case analysis scan_mode = 1, scan_en = 1        the clock muxes, scan muxes      selects scan_clk for every register and the scan inputs
func    max delay 8 ns, no clock latency                reset pins to the first          asynchronous pins that reach only the synchronizers, so the
                                                        synchronizer stage               release is bounded instead of timed
func    false path, hold only                           reset pins to the first stage    no hold relation exists between a pin and the clocks
func    max delay 8 ns, no clock latency                held payloads to their           a payload is stable from its toggle until the far side
                                                        capture registers                captures it, so only its delay against the toggle is bounded
func    false path, hold only                           held payloads to their capture   the capture follows the synchronized toggle by two cycles
                                                        registers
func    max delay 8 ns, no clock latency                other clocks to each domain's    keeps a toggle's or a static level's wire delay well inside
                                                        synchronizer first stages        the receiving period
func    false path, hold only                           other clocks to the first        the first stage samples asynchronously
                                                        stages
func    max delay 4 ns, no clock latency                clk_core to the Gray read        under half a clk_smp period, so a sample is never more
                                                        pointer's first stages           than one count off
func    false path, hold only                           clk_core to the Gray read        the first stage samples asynchronously
                                                        pointer's first stages
func    max delay 8 ns, no clock latency                from the scan lockup latches     the latch and the next scan flop have different clocks, and
                                                                                         the path is used only in shift
func    false path, hold only                           from the scan lockup latches     the next scan flop takes the latch's output only in shift
shift   max delay 8 ns, no clock latency                from the reset pins              in scan mode the pins bypass the synchronizers and clear
                                                                                         the registers directly
shift   false path, hold only                           from the reset pins              no hold relation exists between a pin and scan_clk
======  ==============================================  ===============================  ==========================================================

No multicycle path, disabled arc or clock group is used.

Power
-----

The supply pins are the TopMetal1 straps that run north to south over the core.
The chip's TopMetal2 grid crosses them and connects through TopVia2. The block
draws no TopMetal2. Where the chip's TopMetal2 lines are wider than 5 um and run
side by side for more than 50 um, they must stand 5 um apart (TM2.bR), in
straps and rings too. The static drop inside the block is limited to 3% of the
supply per rail, and sign-off measured 0.036% of the supply (0.434 mV) on r09 on the workload (fed at the
TopMetal1 pins, ``signoff ir``), so the block uses that share of the chip's
drop budget, and the chip's share must be budgeted on top of it.

Hand-off views
--------------

``make views`` builds the hand-off from the final layout into
``build/evb/views/``, each Liberty model and SPEF in an OpenROAD session with
only its own corner loaded. ``make hold-report`` writes the hold-buffer report
to ``build/evb/reports/hold_report.txt``.

==============================  ==============================================================
file                            contents
==============================  ==============================================================
evb.gds                         the final GDS, no TopMetal2
evb.lef                         abstract, every layer that holds a shape blocked over the block
evb.v                           netlist with antenna diodes, without fill
evb_CORNER.spef                 extracted with IHP_rcx_patterns.rules at slow, typ and fast,
                                capacitance times 1.12, 1.00 and 0.88
evb_MODE_CORNER.lib             timing models for func and shift at slow, typ and fast, from
                                SDC copies without set_driving_cell and set_load, and without
                                the OCV derate
evb_func.sdc, evb_shift.sdc     the mode constraints, which need ``evb_common.sdc``
evb_MODE_propagated.sdc         each mode's constraints written out after the tree, standalone
port_agreement.txt              each model's setup, hold and clock-to-output arcs at sampled
                                ports against the block's own timing at the same corner,
                                judged to 10 ps, with the derated values beside them
views.txt                       each file, its size and the session that made it
==============================  ==============================================================

The views of the release were built from r09's final layout by its ``make
signoff`` (``make views``, flow of 77f1c34): every file was written and read
back in a fresh session for each mode, and the models' 384 judged values agree
with the block's timing within 7 ps (tolerance 10 ps); the 96 earliest output
arrivals are listed, not judged, and lie up to 27 ps before the models' single
arcs (shift slow scan_out[0]), which the chip takes as hold margin.
