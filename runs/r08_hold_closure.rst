Hold closure on r08a
====================

``make hold-report`` on the final layout of r08a (``build/r08a/final.odb``,
extracted wires, commit b385040). A buffer is counted in the first category
that one of its endpoints gives, as a share of the standard-cell area of
1.457 mm2.

========================  ===========  ===========  ===========  ===========
category                  func slow    func fast    shift slow   shift fast
========================  ===========  ===========  ===========  ===========
macro pins                0.340%       0.340%       0.340%       0.340%
ports                     0.091%       0.091%       0.095%       0.095%
crossings                 0.000%       0.000%       0.353%       0.353%
scan                      0.245%       0.245%       0.245%       0.245%
other                     0.027%       0.027%       0.024%       0.024%
total (limit 8%)          0.703%       0.703%       1.057%       1.057%
buffers                   627          627          943          943
========================  ===========  ===========  ===========  ===========

Sign-off's slack item on the same layout has no hold miss in either mode at
any corner (``runs/r08_connected_route.rst``).

Macro pins
----------

303 delay cells (sg13g2_dlygate4sd3_1) stand at the SRAM inputs, placed by the
tree step ``flow/cts_balance.tcl`` beside the pin they serve: 219 on A_DIN, 61
on B_ADDR, 21 on A_ADDR, one each on A_MEN and A_WEN. The SRAM clock pins are
tapped 0.2 ns ahead of the domain's earliest register, so that the read data
reach the registers at the pins in time, and the registers that drive the SRAM
inputs then launch 0.2 ns or more after the macro's clock. With the macro's
hold requirement the plan puts what is left to cover at about 0.6 ns at the
slow corner. The step sizes a delay cell per pin and adds a second where one is
short; on r08a one per pin was enough. They are the same in both modes,
because the SRAM clocks follow the same tree in shift.

Ports
-----

81 buffers in func and 85 in shift. 32 serve reg_rdata and one reg_ack, whose
output budget has a minimum of 0 ns from the mean clk_reg arrival, so the
registers behind them need their clock-to-output plus a buffer to clear the
chip's hold. Seven serve free_num, one free_valid and one page_ready, the
east-edge inputs with a 0.5 ns minimum input delay, which is less than the
clk_core insertion of the registers that take them. Seven serve adc_data on the
west edge (0.8 ns minimum). In shift two more serve scan_out pins.

Crossings
---------

None in func, where the crossings' synchronizer first stages have no hold
check and the held payloads are captured two cycles after their toggle. In
shift every register runs on scan_clk, and a path from one tree into another
becomes an ordinary hold check across trees whose insertion differs. 315
buffers serve those paths: 118 on the channel writers' commit links (held_q in
the clk_smp tree to data_q in the clk_core tree), 45 and 16 on the register
links into clk_smp and clk_core, 32 on the register read word, and 12 on the
Gray read pointers from clk_core into clk_smp.

Scan
----

219 buffers serve the scan-data inputs of 219 flops in both modes. In shift
they carry a chain from one flop to the next where the next flop's clock
arrives later than its neighbour's. In func the same paths are timed through
the scan multiplexer, and 212 of the 627 buffers reach only flop inputs that
the scan select deselects in that mode.

Timestamp compares
------------------

The 322 registers behind the 48-bit timestamp compares of the merge tree had a
worst setup slack of 2.632 ns at the slow corner in func before the ECO's hold
repair and 2.632 ns after it, with none pushed below zero (ECO round 1,
``reports/eco_round1_compare.txt``). In shift their worst setup slack was
34.299 ns before and after.
