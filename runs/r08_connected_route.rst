r08: a connected route, and three branch balances that did not converge
=======================================================================

RTL 8737e76 at PRE_DEPTH 8. The placement and clock tree of r07 (floorplan
cb50b89, tree 5a19611), with the route of d9d6168 and the ECO of 952c50e, 8
threads. Build folders ``build/r08a`` (route, ECO round 1, final) and
``build/r08`` (tree experiments).

The open clock nets of r07
--------------------------

On r07, LVS found the 19 trunk, root and H-tree nets of the ``clock_trunk``
rule (double width and spacing) each in two pieces. The routed database of r07
(``route.odb``) still holds them whole. ``clk_smp_trunk_1_net`` there runs on
Metal3 from the driver at x = 283.68 um to the load at x = 565.44 um:

.. code-block:: text

   + ROUTED Metal3 ( 283680 904680 200 ) ( 338400 * 200 )
     NEW Metal3 ( 338400 904260 200 ) ( 565440 * 200 )

After the ECO's first round the same net had been routed again around a jog,
and its segment from x = 352.8 um to the load was gone, although no marker was
reported:

.. code-block:: text

   NEW Metal3 ( 302400 905100 200 ) ( 352800 * 200 )
   NEW Metal3 ( 352800 904260 200 ) ( * 905100 200 )

So the route stage connects these nets and the ECO's detailed route breaks them
when it keeps their wires. Each ECO round now destroys the wires of every net
with the rule, with those of the repaired nets, so that the router routes them
afresh from their guides, as in the route stage. The ECO's check step counts
the drivers whose extracted net misses a pin (``report_parasitic_annotation``),
and the finish step fails when the ECO's result has any. On r07's first ECO
round it reports the 19 nets; on r08a it reports none in any round.

Route and ECO (r08a)
--------------------

The global route repeated r07 (0 overflow, 0 of 1,341 long nets detoured,
clk_core -0.202 ns at 7 endpoints on global-route wires). Detailed routing
took 64 minutes with 0 markers and left one antenna net, which the ECO's
route cleared.

========  ======  ========  =======  ========  =======  =========  ==========  ====
round     corner  setup_ns  failing  hold_ns   failing  port_hold  electrical  open
========  ======  ========  =======  ========  =======  =========  ==========  ====
0 func    slow    +0.001    0        +0.045    0        0          13          0
0 func    fast    +2.041    0        -0.001    1        0          0           0
0 shift   fast    +5.388    0        -0.013    7        0          0           0
1 func    slow    +0.006    0        +0.096    0        0          6           0
1 func    fast    +2.019    0        +0.004    0        0          0           0
1 shift   slow    +0.910    0        +0.064    0        0          6           0
1 shift   fast    +5.388    0        +0.004    0        0          0           0
========  ======  ========  =======  ========  =======  =========  ==========  ====

Round 1 resized or added 49 cells (7 of them delay cells in shift), rerouted
96 and 60 nets for the two modes, the 33 of the rule among them, and ended with 0 markers and no
antenna violation in 41 minutes. The 322 timestamp compare registers kept
their setup through hold repair (2.632 ns before and after in func).

Sign-off on r08a
----------------

``signoff run signoff/evb.toml -D build=build/r08a -j 8`` on the final layout
after round 1:

.. code-block:: text

   PASS  lock, design, size, bench, structure, antenna, placement, equiv,
         crossings, grid, coverage, macros, corners, gatesim, exceptions,
         clocks, constrained, sdc, power, routing, rtl, mutants, ir
   FAIL  parasitics   3 of 4 items passed (only the pending row, under which nothing fails)
   FAIL  slack        39 of 42 items passed (only the three pending rows, under which nothing fails)
   FAIL  lvs          10 of 11 items passed (only the pending row, under which nothing fails)
   OPEN  electrical   13 of 19 items passed
         slew: 1 pin at slow, gen_buffer[2] A_ADDR[1] 0.6066 ns (at most 0.5952)
         capacitance: 5 pins at slow, fanout28482/X 338.8 fF (at most 300), 1 at typical
   PASS  drc          3 of 3 items passed, 8207 s (SRAMs black boxes, density not checked)
   PASS  goals        3 of 3 items passed
   FAIL  record       10 of 18 items passed (runs/signoff.csv held r06's figures)
   SIGNOFF FAIL evb (not signed off): 25 passed; failed: lvs, parasitics, slack, record; open: electrical
   figures: die_area_um2=5.1468e+06 cell_area_um2=1.4572e+06 wire_length_um=5.1993e+06 power_mw=59.577
            setup_slack_ns=0.006367 hold_slack_ns=0.003993

Setup and hold are met in both modes at every corner, every loaded net has
parasitics, and LVS matches. The routing item notes that it held the nets of
the clock_trunk rule to the LEF's spacing, not to the rule's, so the rule's
double spacing is not checked by sign-off. The pending rows for slack, parasitics and LVS
were removed, and ``signoff run ... --only placement,routing,slack,power,exceptions,record
--record`` renewed ``runs/signoff.csv`` from r08a (slack then 39 of 39 items). The project's checks on the same layout:

================================  ==================================================
check                             result on r08a
================================  ==================================================
make clock-final                  fails: skew 0.987 and 1.068 ns at slow (0.6 ns)
make utilization                  passes, 52.76%
check_floorplan.py --stage final  passes
make hold-report                  passes
make check-topmetal2              passes
make scan-flush                   passes, every chain
================================  ==================================================

The electrical pins are left by the repairs of round 1 (the fanout buffer was
added there and its routed load is over the limit). The ECO stage ran no second
round, because it followed only hold misses; it now also follows slew and
capacitance misses (b385040).

Branch balance to the latest branch (build/r08)
-----------------------------------------------

r07's tree balances the register leaves to the latest leaf and leaves the gated
registers 0.4 to 0.6 ns later. Three balances that delay every branch to the
latest branch of any kind were tried on the same built tree (``cts_built.odb``),
measured by ``scripts/clock_report.py --stage cts`` at the slow corner in func:

==================================================  ===============  ===============  ===============
balance                                             clk_smp          clk_core         buffers
                                                    insertion, skew  insertion, skew  smp / core
==================================================  ===============  ===============  ===============
r07: to the latest leaf                             2.780, 1.020     2.824, 1.084     60 / 26
A: to the latest branch, 0.16 and 0.11 ns counted   3.466, 1.614     3.335, 1.564     577 / 489
   for each buffer
B: as A, each branch's buffer delay measured after  4.009, 2.157     3.588, 1.817     704 / 777
   one buffer, and single early registers buffered
C: one buffer a round, target taken again each      not measured     not measured     5,458 / 5,226
   round, eight rounds
==================================================  ===============  ===============  ===============

A and B overshot. In B, one clock gate of channel 6's writer had 16 buffers
in series in front of it. Its registers moved by 0.031 ns after its first
buffer, whose own delay is 0.11 ns, because the first buffers in front of the
leaves' 16x inverters unload the H-tree nodes above them and so make every
branch below those nodes earlier. The measured delay then asked for 15 more.
In C the target rose with each round's overshoot, from 2.855 to 3.762 ns in
clk_smp, and about 4,600 single registers per domain took a buffer. Balancing
by delay in front of the branches does not converge with this tree, so the
flow keeps r07's balance and r08a routes r07's tree. The lateness of the gated
branches has to be taken out where it arises, in the gate taps and the trees
behind the gates (local part 0.6 to 0.85 ns against 0.45 to 0.65 ns for the
ungated leaves).

Second ECO round (build/r08e)
-----------------------------

A second round on the database of round 1, run by hand with the ECO script
that followed electrical misses (b385040), repaired 5 cells with repair_design
and routed 42 nets with 0 markers in 36 minutes. Its checks left 5 electrical
pins at slow in both modes (1 slew, 4 capacitance), with setup +0.006 ns and
hold +0.007 ns at fast. repair_design does not see these pins on its own wires,
so rounds follow hold misses again (1314565) and the electrical pins stay open.
This database was not signed off.

A targeted repair then went into the ECO's repair step (9a01290): each pin
that the timer still finds over a limit on the extracted wires gets its driver
resized or a buffer, undone if hold or setup there would fail. A test round 3
on this database (``build/elecdev``) resized two buffers and put a buffer after
three SRAM data outputs, routed with 0 markers in 19 minutes, and its checks
found 0 electrical pins in both modes at both corners, hold met (+0.032 ns at
fast) and no open net. Func setup at slow went from +0.006 to -0.025 ns at one
merge skid register, whose launch clock moved +0.018 ns and capture clock
-0.031 ns when the round routed the 33 trunk-rule nets again. That round was
not signed off.

Rounds 4 to 6 and the sign-off of r08f and r08g (build/ecodev2)
---------------------------------------------------------------

Round 4, on round 3's database (``build/elecdev``) with the ECO that follows
setup misses too (c257b63): func setup repair resized one cell and the round
rerouted 36 nets with 0 markers; its checks read setup +0.006 ns, hold
+0.030 ns at fast, 0 electrical and 0 open nets in both modes at both corners
(1,659 s). Fill and GDS of it are r08f. Its full sign-off run
(``signoff run signoff/evb.toml -D build=build/r08f -j 6``) passed every item
but one:

.. code-block:: text

   FAIL  electrical   17 of 20 items passed, 368 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
           gen_buffer[5].u_sram.u_macro/B_DOUT[27] 64.36 fF (at most 64)

The ECO's check had counted no pin there: in the same session
``report_check_types`` marks the pin VIOLATED, while
``sta::max_capacitance_violation_count`` and ``report_check_types -violators``
leave it out, because its slack (-0.36 fF) lies within the timer's rounding
tolerance. The check now counts one pin wherever a check's worst slack is under
zero, and the repair takes that pin (12f7c9e). Round 4's checks, run again,
found it in func and shift at slow. Round 5 buffered it and, in shift, SRAM 4's
B_DOUT[14], and left SRAM 1's B_DOUT[6]: the SRAM read outputs each drive seven
registers and seven antenna diodes at about 64 fF, and each became the worst pin
of its check in turn. Round 6 ran repair_design with 2% slew and capacitance
margins, changed 4 cells in each mode (one buffer after SRAM 5's B_DOUT[23]),
routed 39 nets with 0 markers and left:

.. code-block:: text

   mode   corner   setup_ns  failing    hold_ns  failing  port_hold electrical  open
   func   slow        0.005        0      0.098        0          0          0     0
   func   fast        2.047        0      0.033        0          0          0     0
   shift  slow        0.910        0      0.082        0          0          0     0
   shift  fast        5.387        0      0.030        0          0          0     0

Fill and GDS of round 6 are r08g. Rounds 2 to 6 were run by hand, step by
step, from r08a's round 1: round 2 with the script of b385040, round 3 of
9a01290, round 4 of c257b63, round 5 of 12f7c9e without its repair margins, and
round 6 of 12f7c9e. No clean make reproduces this chain.

DRC
---

The sign-off run's DRC item on r08a: passes (3 of 3 items in 8,207 s; the SRAM macros are black boxes and density was not checked).
