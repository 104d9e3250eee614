Labeler equivalence
===================

Sign-off's RTL check compares the final netlist with the RTL register by
register, from matching start states, and pairs the flops of the two by
name. Until this run the sign-off configuration listed every labeler
register (``u_core.u_labeler.*``) as moved by synthesis, so the whole
labeler rested on the check's random runs. The entry is now removed, and
the labeler is proved like every other unit.

Cause
-----

The labeler was never restructured by synthesis. Its registers failed to
pair because one array is named differently on the two sides. The line
buffer's valid bits are an unpacked array of single bits
(``logic lb_valid [64]`` in ``rtl/labeler.sv``). Synthesis named its flops
by element, ``lb_valid[i]`` for element i. The check's RTL reader flattens
the array into a 64-bit vector with element 0 at the high end, so its
``lb_valid[i]`` is element 63 - i. The check paired the two by name and
compared each line-buffer flag with the flag of the mirrored column.

Every crossing reads the upper neighbour's flag, so the mismatch reached
the lane chain, ``entry_done`` and from there the input buffer pointers, the
state, the line buffer, the map writes, the walk and union registers and
the frame counters. That is the 1,060 registers the check reported. The
input FIFO (``entries``), the void words and the operation outputs did not
depend on it in one cycle and were proved.

The label map's write addresses (``logic [8:0] write_addr [3]`` in
``rtl/labeler_map.sv``) had a second naming difference. The reader calls the
bits of element 0 ``u_core.lmap0_b_addr``, after the port wire that copies
them, while the netlist had ``u_map.write_addr[0][*]``. Those nine flops
found no partner, and the nine ``B_ADDR`` pins of ``u_lmap0`` failed as macro
inputs.

Evidence
--------

The check's own RTL reading was rerun in Yosys and compared with the
synthesis reference of the signed-off netlist, which the flow's equivalence
check proves equal to that netlist. Registers were cut into inputs and
outputs and paired by name, with the reader's flat vectors mapped to
elements as above. This was a one-off in ``build/lab/ys`` and is not part
of the project.

- In the reader's flat ``u_map.write_addr`` (27 bits), bits 18 to 26 carry
  ``lmap0_b_addr``, so element 0 sits at the high end.
- The next state of ``u_core.u_labeler.in_head`` differs when ``lb_valid[i]``
  is paired with bit i. A counterexample was found in state ``ST_RUN`` with
  one entry buffered and several line-buffer flags set.
- With ``lb_valid[i]`` paired with bit 63 - i, the next states of
  ``in_head``, ``state``, ``head``, ``cycle_count``, ``lb_valid`` and a sample
  of ``lb_label`` are all proved equal.

No state recoding, shared or dropped register or undefined-value choice of
synthesis was involved.

Fix
---

Synthesis now reads the RTL with the naming of the check's reader, which
counts the bits of unpacked arrays over the whole array (``tools/``, the
synthesis script). The netlist then has ``lb_valid[63]`` for element 0, and
the label map's write addresses pair as well. No setting of the register
policy changed. The ``[[retimed]]`` entry is
removed from ``signoff/wmsp.toml``.

A smaller and sturdier cure is in the RTL, which is frozen and was not
changed. Packed vectors name the same bits in every reader:

.. code-block:: systemverilog

   // rtl/labeler.sv
   logic [63:0]         lb_valid;
   // rtl/labeler_map.sv
   logic [2:0][8:0]     write_addr;

Every use indexes a single element, so no other line has to change.

Results
-------

The before column is the check run without the ``[[retimed]]`` entry on
the signed-off synthesis and layout (``build/synth``, ``build/flow``). The
after column is a new synthesis and placement in ``build/lab``.

=============================================== ====================== ======================
Figure                                          Before                 After
=============================================== ====================== ======================
RTL check, register next states                 1,060 of 8,138 differ  8,102 of 8,136 proved
RTL check, points on random runs                48                     34, no difference
RTL check, macro inputs                         9 of 3,416 differ      3,416 of 3,416 proved
Registers without a partner (RTL, netlist)      9, 9                   0, 0
Equivalence with the synthesized netlist        pass (run S3)          pass
Placed netlist against the RTL (flow check)     not rerun              pass
Cells                                           42,723                 43,010
Standard-cell area                              711,668 um2            712,139 um2
Buffers                                         2,763                  3,047
Synthesis estimate of the core clock margin     0.03 ns                0.07 ns
Late labeler endpoints, synthesis estimate      968, worst -1.836 ns   734, worst -2.051 ns
Placed worst setup, ``core_clk``                -0.016 ns              +0.625 ns
Placed worst setup, all groups                  -0.016 ns              -0.338 ns (out_clk)
=============================================== ====================== ======================

The 34 points on random runs are the wide sums of ``u_calib.s4_product``
(18) and ``u_features.acc_sum_x`` and ``run_sum_y`` (16). The check leaves
such adders and multipliers undecided and runs 64 random runs of 20,000
cycles over them, which showed no difference. Lines from the after run::

   PASS  equiv        6 of 6 items passed, 16 s
   PASS  rtl          7 of 7 items passed, 250 s
         note: not a full proof: 34 of 27848 compare points rest on 20000 random cycles

Commands, from the project root:

.. code-block:: sh

   make synth SYNTH_DIR=build/lab/synth
   make place FLOW_BUILD=build/lab/flow SYNTH_DIR=build/lab/synth
   make equiv-placed FLOW_BUILD=build/lab/flow SYNTH_DIR=build/lab/synth
   cp build/lab/flow/3_place.def build/lab/flow/final.def
   signoff run signoff/wmsp.toml --only equiv,rtl \
       -D flow=build/lab/flow -D synth=build/lab/synth --out build/lab/check2

The copy of the placed DEF to ``final.def`` serves this check alone, because
the configuration reads ``$flow/final.def``. The netlist of a placed layout
has the scan flops, which the check holds off as for the routed one.

Open points
-----------

The layout in ``build/flow`` was synthesized before this change. The RTL
check fails on it without the ``[[retimed]]`` entry, so the next sign-off
must run on a new synthesis and layout.

Only synthesis and placement were run. The clock tree, routing and the
other sign-off checks were not run on the new netlist, and the bench and
netlist simulations were not repeated. The placed worst setup slack is now
an output path (``out_data[5]`` against ``out_clk``, -0.338 ns with ideal
clocks), where it was +0.710 ns before. It has to be checked after the
clock tree, which sets the latency of ``out_clk``. The late labeler
endpoints of the synthesis estimate grew by 0.2 ns at the worst one, while
the placed ``core_clk`` paths gained 0.64 ns.

Only LANES = 1 was checked.
