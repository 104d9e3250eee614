Revision 1.1 ECO runs
=====================

Each run made the revision register ECO on the routed layout of release 1.0
(``make eco``, then the ECO's GDS and views) and signed it off with
``signoff/wmsp_rev11.toml``. The start layout was release 1.0's, rebuilt by
make from the frozen scripts with the same checksums as run R1. The ECO's
goals were set from its plan before the first run (design plan, *Revision
1.1 ECO*): no start cell moved or removed, at most 12 cells added (twice the
6 planned), at most 17 nets rerouted.

Before and after
----------------

The table gives release 1.0 (run R1) against the ECO layout of each run.
Cells added, resized, moved and removed and the nets rerouted are the
sign-off command's frozen figures against the start layout.

======================== ============ =========== =========== =========== =========== ===========
figure                   release 1.0  E0          E1          E2          R2          R3
======================== ============ =========== =========== =========== =========== ===========
commit                   e63a77a      6be82b7     72a5cde     48e659a     244bfa2     b6c690e
cells added              --           (no answer) 6           6           6           6
cells resized            --           (no answer) 0           0           0           0
cells moved              --           (no answer) 0           0           0           0
cells removed            --           (no answer) 0           0           0           0
nets rerouted            --           (no answer) 19          17          17          17
setup WNS, all modes     +0.244 ns    +0.244 ns   +0.244 ns   +0.244 ns   +0.244 ns   +0.244 ns
hold WNS, all corners    +0.063 ns    +0.063 ns   +0.063 ns   +0.063 ns   +0.063 ns   +0.063 ns
IR drop, workload        0.37%        (no answer) 0.37%       not run     0.37%       0.37%
DRC (deck)               0            not run     0           not run     0           0
verdict                  PASS         stopped     FAIL        partial     PASS        PASS
======================== ============ =========== =========== =========== =========== ===========

R2's column is its second start at 1bdfe22 (below). R3 is the release run
of revision 1.1.

E0: cell and net of the same name
---------------------------------

The first ECO named the outputs of two gates after the gates themselves
(``eco_rev_addr_match``, ``eco_rev_strobe``). The database takes that, but a
Verilog netlist cannot hold a cell and a net of one name, and every check
that reads the final netlist stopped::

   ERROR rtl  error run: yosys exited with 1: final.v:172077: ERROR: Cannot add cell
              `\eco_rev_addr_match' because a signal with the same name was already created
   FAIL  parasitics  2 of 54796 loaded nets have no or partial parasitics: eco_rev_addr_match, eco_rev_strobe

The run was stopped. The new nets now have names of their own, and the edit
procedures refuse a name that a cell or net already has (72a5cde).

E1: the router moved two neighbours
-----------------------------------

Sign-off of revision 1.1 with ``--record`` on the layout of commit 72a5cde,
which holds the fix of E0, 30 minutes. Every check passed but two::

   FAIL  frozen  listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  goals   nets_rerouted: 19 (at most 17)

The frozen check counts no fill cell as a change, so the exception for the
fill that the gates replace matched nothing and was dropped. The two extra
nets were ``clknet_leaf_8__00763_`` (a leaf net of the SPI clock tree) and
``u_core.u_spi_regs.write_data[8]``. The legalizer had put ``eco_rev_strobe``
under the clock net's Metal2 wire and ``eco_rev_addr_low`` under the data
net's. The router's first pass left two Metal2 shorts at their pins, and its
repair moved the two neighbours. The ECO now places each gate on the nearest
free sites that no kept Metal1 or Metal2 wire crosses (``flow/eco_wires.py``
reads them from the start DEF), and the router meets no short (48e659a).

E1 recorded the main figures of revision 1.1 in ``runs/signoff.csv``. Its
other figures were those of release 1.0: setup +0.244 ns, hold +0.063 ns,
59.91 mW, IR drop 0.37%, DRC and LVS clean, coverage 99.25% and 97.64%,
mutants 28 of 30 and 14 of 20. The project checks passed on its layout.

E2: gates on clear sites
------------------------

The ECO of commit 48e659a reroutes exactly the 17 nets of the change, with
no violation after the router's first pass::

   [INFO DRT-0199]   Number of violations = 0.
   eco: placed eco_rev_addr_low (sg13g2_nand4_1) at 1720.32 1058.40 um
   eco: placed eco_rev_strobe (sg13g2_xor2_1) at 1865.76 1077.30 um

Only the checks that this change could move were run on it (lock, design,
structure, placement, antenna, grid, equiv, parasitics, electrical, slack,
crossings, frozen, clocks, routing, rtl, goals), and all passed but the
goal on the frame time, which has no figure without the bench::

   PASS  frozen  6 of 6 items passed
   PASS  slack   78 of 78 items passed
   PASS  routing 6 of 6 items passed
   goals: cells_moved 0, cells_removed 0, cells_added 6, nets_rerouted 17, all within bounds

The project checks passed on the E2 layout, the chain map comparison
included.

R2: release run, ECO part stopped
---------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 244bfa2,
``build/`` linked to an empty folder. Release 1.0 came out as in R1: the
synthesized netlist, placed DEF and final DEF had R1's checksums, and::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS wmsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check passed on that layout. The ECO then gave the same
layout as E2 (the same final DEF checksum), its timing round read setup
+0.244 ns and hold +0.063 ns in every mode, its GDS and views were written,
and every project check passed on it, the chain map comparison and both ECO
selftests included. The ECO's sign-off never started::

   make[2]: *** No rule to make target '/wmsp_chip.v', needed by 'eco-signoff-run'.

The rule named the copy's synthesis folder before the include that sets it.
Commit 1bdfe22 moves the include ahead. With the sign-off missing, the
flow-against-sign-off comparison and the ECO's IR maps failed for want of
their inputs.

The ECO sign-off at the release bars was started again in the same clone and
build folder, brought to 1bdfe22 (``make eco-signoff
SIGNOFF_FLAGS=--release``). Make rebuilt nothing, and it ended (lines in
``runs/signoff-R2-rev11.txt``)::

   PASS  frozen       6 of 6 items passed
   PASS  slack        78 of 78 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS wmsp_rev11: 31 passed; not applicable: rebuilt, levels, faults

The flow's timing round agreed with sign-off within 0.001 ns on the ten
worst functional setup endpoints (worst +0.244 ns in both). The project
checks and the IR maps of that second start had not ended when this record
was committed; the same checks had passed on the same layout in R2's first
start. The run is in two parts, at two commits, in one clone, and not one
uninterrupted run from a clean checkout of the release commit, so it was
followed by R3.

R3: release run of revision 1.1
-------------------------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
b6c690e, with ``build/`` linked to an empty folder, in one uninterrupted
run of 110 minutes that ended with status 0. Release 1.0 was rebuilt with
R1's final DEF checksum and figures, and its configuration ended::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wmsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check passed on that layout. The ECO then placed the same six
gates at the same sites as E2 and R2 (the same final DEF checksum as R2's),
its timing round read setup
+0.244 ns and hold +0.063 ns, and make wrote its GDS with seal ring and
fill and its hand-off views (LEF, Liberty at the slow, typical and fast
corners, netlist, SPEF, the SDC of each mode, chain map) in
``build/eco/flow/views``. Revision 1.1's configuration ended::

   PASS  frozen       6 of 6 items passed, 316 s
   PASS  slack        78 of 78 items passed, 162 s
   PASS  drc          3 of 3 items passed, 1474 s
   PASS  lvs          26 of 26 items passed, 1906 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wmsp_rev11: 31 passed; not applicable: rebuilt, levels, faults

with the goals at cells_added 6 (at most 12), cells_moved 0, cells_removed
0 and nets_rerouted 17 (at most 17), and no cell resized. The flow's timing
round agreed with sign-off within 0.001 ns on the ten worst functional setup
endpoints. Every project check passed on the ECO layout: the chain map
comparison, scan shift (2029, 2056, 2061 and 1993 flops), scan capture,
BIST, the reset check on the patched RTL and the ECO netlist, utilization
(54.9% routed), clock tree (insertion 2.731 ns, skew 0.148 ns, SRAM to
capture flops at most 0.103 ns), hold buffers (1.83%), shift groups (24.5%
to 25.3%), shift IR (0.39% at 1.25 times its power), clock slew (0.215 ns
worst) and signal layers, and both ECO selftests failed on their bad inputs
as they must. The IR maps of both modes were drawn (``runs/ir_rev11_*.png``,
figures in ``runs/ir.rst``); they give the same drops as release 1.0's.

The lines are in ``runs/signoff-R3.txt``. The sub-make of the ECO's project
checks prints make's warnings that the ECO rules override the release
rules for the ECO layout's stamps, DEF, database and netlist. That is
intended, so that the sub-make builds nothing in the ECO folder.

