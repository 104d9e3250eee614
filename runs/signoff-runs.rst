Whole sign-off runs
===================

Each run rebuilt the chip from the RTL to the sealed and filled GDS and ran
every check of the sign-off command in all four modes, at the slow, typical
and fast corners, with parasitics extracted from the layout.

S1: first routed layout
-----------------------

Built from commit 41a632a (LANES 1) with::

   make FLOW_BUILD=build/trial/full SYNTH_DIR=build/trial/fsynth synth place gds
   signoff run signoff/wmsp.toml -D flow=build/trial/full -D synth=build/trial/fsynth

The flow's own report gave setup +0.642 ns and hold +0.069 ns in func. The
sign-off command passed 22 checks and failed eight::

   FAIL  slack   recovery/shift/slow_1p08V_125C: -0.63073 ns, rst_n to u_core.u_features.run_sum_y[2]/RESET_B
   FAIL  slack   hold/shift/fast_1p32V_m40C: -0.20442 ns, u_adc_rx.u_sync_convert_toggle.stage1_q/Q to u_adc_rx.event_row[3]/SCD
   ERROR ir      drop/VDD: VDD has no block pin and no power.sources
   FAIL  grid    fed/IOVDD, fed/IOVSS, fed/VDD, fed/VSS: no block pin and no power.sources
   FAIL  routing error rules: [ERROR DRT-0302] Unsupported multiple pins on bterm adc_data[0]
   FAIL  routing top_layer: 56 nets above Metal5: adc_data[0] on TopMetal2 at 105.000 1162.000 um ...
   FAIL  electrical slew/func/slow_1p08V_125C: 30 pins over; worst u_pad_scan_out_2/pad 2.084 ns (at most 1.2)
   FAIL  rtl     registers: 304 of 7590 registers' next states differ from the RTL
   FAIL  drc     rule/M1Fil.h: 2 windows under 25% Metal1 coverage

Causes and fixes:

- Shift-mode hold and rst_n recovery: the layout's repairs did not time the
  shift scenes with wires. The clock tree and route stages now repair setup
  and hold in shift mode too (dcd51b2).
- IR and grid: the chip's supplies enter through pads, so no supply net had a
  block pin. VDD and VSS are now fed at the core ring facing each of their
  five pads (``[power] sources``, printed by ``flow/power_sources.py``), and
  IOVDD and IOVSS, whose rails run only inside the pad cells, get block pins
  on their bond pads (``flow/supply_pins.tcl``).
- Routing rules: each port had a shape on the pad cell's pin and one on its
  bond pad. The ports now stand on the bond pads alone (59703a3).
- Electrical: the output pads' own Liberty limits lie below the 5 pF board
  load, while their delay tables cover it. The pad pins are held to their
  tables (``[[timing.macro_pin]]``).
- RTL check: the line buffer labels and the label map write registers were
  unpacked arrays, which the check's reader flattens while synthesis named
  each element, so 765 bits had no partner (5535a9c). The labeler's
  remaining unpaired next states are listed under ``[[retimed]]`` and rest
  on the random runs. The placed netlist is proved sequentially equal to the
  RTL by ``make equiv-placed`` in every landing.
- DRC: Metal1 to Metal5 fill was added between rails and in small squares
  (13339f9, 32b1876).

S2: after those fixes, recorded
-------------------------------

Built from commit 184b4f3, with the Metal1 fill edit that landed as 13339f9, with ``make signoff FLOW_BUILD=build/trial/final
SYNTH_DIR=build/trial/fsyn2 SIGNOFF_FLAGS=--record``, which wrote
``runs/signoff.csv``. 25 checks passed, among them slack (78 of 78 items in
four modes and three corners), electrical, clocks, crossings, equiv,
gatesim, power, ir, lvs, coverage and mutants. Four failed: grid (IOVDD and
IOVSS, fixed after this run by their block pins), routing (top_layer, the
ports on TopMetal2), rtl (before the ``[[retimed]]`` entry; a run of the rtl
check alone then passed 7 of 7) and drc::

   FAIL  drc  rule/M2Fil.h: 2 of 'Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area: 25.00%'
              at (1200.00, 800.00), (1600.00, 2000.00)

The Metal2 to Metal5 fill squares of 32b1876 came after this run's GDS.

============================== ============ ============
figure                         S1           S2
============================== ============ ============
setup WNS, all modes (ns)      -0.631       +0.718
hold WNS, all corners (ns)     -0.204       +0.041
power, dense workload (mW)     --           59.5
cells in the synthesized netlist 42,662     42,694
checks failed                  8            4
============================== ============ ============

S3: signed off
--------------

Built from commit 2db838f (block pins of the I/O supplies, ports on the bond
pads' Metal5, the Metal1 to Metal5 fill of 13339f9 and 32b1876, the
``[[retimed]]`` entry of the labeler) with::

   make signoff FLOW_BUILD=build/trial/final2 SYNTH_DIR=build/trial/fsyn2 SIGNOFF_FLAGS=--record

The first attempt stopped at once, because the tree then held two lists of
open items (``tb/pending`` and ``signoff/pending``)::

   SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

With the bench's empty list removed (723d106) the sign-off step ran again on
the same layout and ended::

   PASS  slack        78 of 78 items passed
   PASS  routing      6 of 6 items passed
   PASS  grid         11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   SIGNOFF PASS wmsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``; the whole report's check lines are in
``runs/signoff-S3.txt``. The project checks passed on the same layout: four
chains shift their map lengths, BIST passes on the final netlist, no control
output is unknown after reset, utilization 54.3% placed and 55.0% routed,
core_clk insertion 2.42 ns and skew 0.113 ns, SRAM-to-capture skew at most
0.078 ns, hold buffers 1.83% of cell area, 25.0% in each shift group, shift
IR 0.69% at 1.25 times its power, every signal wire on Metal1 to Metal5. The
clock slew check was skipped, because no constraint file sets a clock-path
transition limit.

============================== ============ ============ ============
figure                         S1           S2           S3
============================== ============ ============ ============
setup WNS, all modes (ns)      -0.631       +0.718       +0.709
hold WNS, all corners (ns)     -0.204       +0.041       +0.053
IR drop, workload              --           0.41%        0.42%
checks failed                  8            4            0
============================== ============ ============ ============

S4: new clock tree, stale netlist
---------------------------------

Built from commit 93a840e with::

   make signoff FLOW_BUILD=build/pre/flow SYNTH_DIR=build/pre/synth

This was the first layout with the 0.25 ns clock-path slew limit in every
mode, the tree built for 0.15 ns, a strong buffer on the forwarded out_clk,
the frozen outline, the chain map with its pad columns and the hand-off
constraints written one mode per session. Its netlist came from synthesis as
it stood before a40e118. The sign-off step read the configuration of
c64f2fd, in which the ``[[retimed]]`` entry of the labeler had been removed.
It ended::

   FAIL  rtl          4 of 6 items passed
           fail registers: 1060 of 8138 registers' next states differ from the RTL:
                u_core.u_labeler.cycle_count[0], ... and 1055 more
           fail macros: 9 of 3416 macro inputs differ from the RTL:
                u_core.u_lmap0.u_macro/B_ADDR[0], ... and 4 more
   FAIL  record       15 of 17 items passed
           fail power_mw: 61.932, recorded as 59.479 (within 1.19)
           fail wire_length_um: 4.0679e+06, recorded as 3.9186e+06 (within 7.84e+04)
   SIGNOFF FAIL wmsp (not signed off): 28 passed; failed: rtl, record

The rtl failure is the one that ``runs/labeler-equivalence.rst`` explains.
The netlist named the flops of the one-bit array ``lb_valid`` by element,
while the check's RTL reader counts the flattened array from the other end,
so each column's flag was paired with its mirror image. Synthesis now names
array bits as the reader does (a40e118), which needs a new netlist. The
record failure came from the new clock tree. Its buffers and the double-width
trunk added 3.8% of wire and 4.1% of power over S3. The next run records the
new figures. Every other check passed, among them slack (setup +0.599 ns,
hold +0.061 ns), drc and lvs, and the project checks passed on the same
layout, the clock slew check included (worst pin 0.215 ns at the slow corner,
at the spi_sclk pad).

S5: first netlist with array bits named as the RTL check reads them
---------------------------------------------------------------------

Built from commit 1a70a89 in a clean clone, with ``build/`` linked to an
empty folder::

   make signoff SIGNOFF_FLAGS=--record

The clone had no lock folder beside it, so the lock check printed N/A. Three
checks failed, and the run was stopped during drc and lvs, since the fixes
needed a new layout anyway::

   FAIL  electrical   33 of 37 items passed
           fail slew/func/slow_1p08V_125C: 4 pins over; worst rebuffer4495/A 2.547 ns (at most 2.507)
   FAIL  slack        76 of 78 items passed
           fail setup/shift/slow_1p08V_125C: -0.090555 ns (at least 0),
                u_core.u_ref1.u_macro/A_DOUT[62] to u_core.u_ref1.rdata[62]$_DFFE_PN0P_/D;
                24 of 26124 endpoints miss, by 0.99 ns in all
           fail setup/capture/slow_1p08V_125C: -0.090555 ns (at least 0), the same path
   FAIL  crossings    17 of 23 items passed
           fail unlisted/func: 1237 crossings with no [[crossing]] entry:
                u_core.u_clock_reset.u_sync_link_clear.q (link_clk) to ...

Causes and fixes:

* crossings. With array bits named as the RTL check reads them, synthesis
  also named some registers after the output port that copies them
  (``u_sync_link_clear.q`` for ``stage2_q``, ``u_spi_regs.write_addr`` for
  ``write_addr_hold``, ``u_mbist.signatures`` for ``signature``), so four
  entries of the crossing list matched nothing. The entries now use the new
  names (25948b6). The crossings and rtl checks alone then passed on this
  layout (23 of 23 and 7 of 7).
* slack. The scan groups split the core by region, and the split ran between
  ``u_ref1`` (group 2) and its capture flops (group 3). In shift and capture
  the read then has only the 10 ns from scan_clk2 to scan_clk3 less the
  difference of the two phase trees. The capture flops of every SRAM now take
  the group of their macro (0471b9c, 736 flops). A trial layout of that
  commit gave 1.925 ns in shift and capture.
* electrical. A 300 um net driven by a ``sg13g2_nor2_1`` left 2.547 ns of slew
  at the slow corner, where the sign-off extraction takes 1.12 times the
  nominal capacitance. The repair at global route now leaves 15% margin on
  slew and load (697bf42).

All other checks that finished passed, with setup +0.626 ns in func and hold
+0.083 ns in the flow's own report.

S6: signed off again on the frozen outline
------------------------------------------

Built from commit 697bf42 in a clean clone beside the lock folder, with
``build/`` linked to an empty folder::

   make signoff SIGNOFF_FLAGS=--record

It ended::

   PASS  slack        78 of 78 items passed
   PASS  electrical   37 of 37 items passed
   PASS  crossings    23 of 23 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS wmsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` (e63a77a), and the check lines of the report
are in ``runs/signoff-S6.txt``. The rtl check proved 8,103 of 8,136 register
next states with no ``[[retimed]]`` entry, and the die area goal of the new
limits held (8,803,623 um2, at most 8,803,700). The project checks passed on
the same layout, the clock slew check included.

============================== ============ ============ ============ ============
figure                         S3           S4           S5           S6
============================== ============ ============ ============ ============
setup WNS, all modes (ns)      +0.709       +0.599       -0.091       +0.244
hold WNS, all corners (ns)     +0.053       +0.061       --           +0.063
synthesized cells              42,694       42,694       42,981       42,981
power, dense workload (mW)     59.48        61.93        --           59.91
IR drop, workload              0.42%        0.43%        --           0.37%
worst clock tree pin, slow     0.931 ns     0.215 ns     --           0.215 ns
checks failed                  0            2            3            0
============================== ============ ============ ============ ============

Setup at the slow corner is now limited by a logic path of the ADC FIFO's read
side (``u_adc_rx.read_bin[3]`` to ``read_gray[3]``), for which sign-off finds
0.244 ns and the flow's own extraction 0.505 ns. The worst paths of every mode
are in runs/worst-paths.rst.

R1: release 1.0
---------------

Built from commit e63a77a, which adds S6's recorded figures to the tree of
S6, in a clean clone beside the lock folder with ``build/`` linked to an
empty folder::

   make signoff SIGNOFF_FLAGS=--release

The synthesized netlist, the placed DEF and the final DEF had the same checksums as those of
S6, and every sign-off figure came out as in S6. It ended::

   PASS  lock         2 of 2 items passed
   PASS  slack        78 of 78 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          26 of 26 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS wmsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The check lines are in ``runs/signoff-R1.txt``. The project checks passed
on the same layout: scan shift, scan capture, BIST, the reset check on the RTL
and the netlist, utilization, clock tree, hold buffers, shift groups, shift
IR, clock slew and signal layers.

============================== ============ ============
figure                         S6           R1
============================== ============ ============
setup WNS, all modes (ns)      +0.244       +0.244
hold WNS, all corners (ns)     +0.063       +0.063
power, dense workload (mW)     59.91        59.91
IR drop, workload              0.37%        0.37%
synthesized cells              42,981       42,981
checks failed                  0            0
============================== ============ ============

Release 1.0 in R2 and R3
------------------------

The release runs of revision 1.1 (R2 at commit 244bfa2 and R3 at b6c690e,
each in a clean clone with ``build/`` linked to an empty folder) rebuilt
release 1.0 first. Both gave R1's final DEF checksum, and its configuration
ended within its record in both::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wmsp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check passed on that layout in both runs. The lines of R3
are in ``runs/signoff-R3.txt``, and the ECO part of both runs in
``runs/eco-rev11.rst``.
