Hold closure on r09
===================

``scripts/hold_report.py`` (the check behind ``make hold-report``) on the final
layout of r09 (``build/evb/final.odb`` of the clean checkout, flow of 77f1c34,
extracted wires), run by hand as soon as the layout existed; ``make signoff``
runs the same check again at its end. A buffer is counted in the first category
that one of its endpoints gives, as a share of the standard-cell area of
1.471 mm2 (79,839 cells, antenna and tie cells included). The breakdown by pin
and register below was read from the check's session output
(``hold_facts.json``).

========================  ===========  ===========  ===========  ===========
category                  func slow    func fast    shift slow   shift fast
========================  ===========  ===========  ===========  ===========
macro pins                0.620%       0.620%       0.620%       0.620%
ports                     0.141%       0.141%       0.147%       0.147%
crossings                 0.000%       0.000%       0.455%       0.455%
scan                      0.062%       0.062%       0.062%       0.062%
other                     0.039%       0.039%       0.043%       0.043%
total (limit 8%)          0.862%       0.862%       1.327%       1.327%
buffers                   777          777          1,196        1,196
========================  ===========  ===========  ===========  ===========

The ECO's last check on the same layout (round 5) has no hold miss in either
mode at either corner: worst +0.117 ns at slow and +0.031 ns at fast
(``runs/r09_clock_balance.rst``).

Macro pins
----------

559 delay cells (sg13g2_dlygate4sd3_1) stand at the SRAM inputs, placed by the
tree step (``flow/cts_balance.tcl``) and the ECO beside the pin they serve:
420 on A_DIN, 72 on B_ADDR, 65 on A_ADDR and 2 on A_MEN. They are there
because the registers that drive the SRAM inputs launch too soon after the
macro's clock for its hold requirement (1.04 ns on A_DIN and up to 0.97 ns on
the addresses at the slow corner). The plan taps each domain's SRAM clock
pins 0.2 ns ahead of its earliest register, which leaves about 0.6 ns to cover
at slow. On r09 the taps came out later than that: the mean register arrives
0.287 ns (clk_smp) and 0.268 ns (clk_core) after the mean SRAM pin, but the
earliest register only 0.001 ns after the latest SRAM pin in clk_smp and
0.028 ns before it in clk_core (``make clock-final``, slow). The earliest
registers of the balanced tree are earlier than r07's, so more of the write
data needed delay: 559 cells against r08a's 303. They are the same in both
modes, because the SRAM clocks follow the same tree in shift. The read side
needs none: the worst hold from an SRAM output is well over 1 ns at the fast
corner (``doc/plan.rst``, Known risks).

Ports
-----

127 buffers in func and 132 in shift. 64 serve reg_rdata and 2 reg_ack, whose
output budget has a minimum of 0 ns from the mean clk_reg arrival, so the
registers behind them need their clock-to-output plus buffers to clear the
chip's hold. 43 serve adc_data on the west edge (0.8 ns minimum input delay
against a clk_smp insertion of about 1.1 ns at the fast corner). 16 serve
free_num, one free_valid and one page_ready, the east-edge inputs with a
0.5 ns minimum input delay, which is less than the clk_core insertion of the
registers that take them. In shift four more serve scan_out pins and one a
scan_in.

Crossings
---------

None in func, where the crossings' synchronizer first stages have no hold
check and the held payloads are captured two cycles after their toggle. In
shift every register runs on scan_clk, and a path from one tree into another
becomes an ordinary hold check across trees whose insertion differs. 410
buffers serve those paths: 229 on the channel readers' commit links (held_q
in the clk_smp tree to data_q in the clk_core tree), 135 on the register
bridge into clk_smp and 46 on the register link into clk_core.

Scan
----

56 buffers serve scan-data inputs in both modes, where a chain passes from a
flop to one whose clock arrives later: 12 at channel writers' commit-link
registers, 9 at readers' bound registers, and the rest spread over the page
writer, the free list and the channels. In func the same paths are timed
through the scan multiplexer; the check finds 52 of the 777 func buffers
reaching only flop inputs that the scan select deselects in that mode.

Other
-----

35 buffers in func and 39 in shift serve paths inside one domain: 32 at the
held payload registers of channel 3's commit link, whose clock gate is the
latest sink of clk_smp (0.493 ns after the earliest SRAM pin at slow), taken
from registers on earlier branches; one at the writer's enabled register; and
one to three at the first stages of the register request synchronizers,
behind the reset synchronizers.

Timestamp compares
------------------

The 322 registers behind the 48-bit timestamp compares of the merge tree had a
worst setup slack of 2.595 ns at the slow corner in func before the ECO's hold
repair and 2.595 ns after it, with none pushed below zero (ECO round 1,
``reports/eco_round1_compare.txt``); no later round repaired hold. On the
extracted wires of the last round their worst is 2.548 ns. In shift their
worst setup slack was 34.262 ns before and after.
