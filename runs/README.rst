Runs
====

Each row is one run of the flow from a committed tree. Setup and hold are
the worst slack in the functional mode at the slow corner (1.08 V, 125 C,
5% OCV) as the run's own log prints it, with ideal clocks before the clock
tree. For sign-off runs (S) they are the sign-off command's worst setup and
hold slack over every mode and corner. Overflow is the global router's, DRC the router's own count. Area is
the placed standard-cell area and the utilization with the macros. A dash
means that the run stopped before that figure exists.

==== ======== ===== ========= ======== ======== ======== ======== ===== ===================== ==============================
run  commit   LANES stage     WNS (ns) TNS (ns) hold(ns) overflow DRC   area                  record
==== ======== ===== ========= ======== ======== ======== ======== ===== ===================== ==============================
P1   (note)   2     placement -0.822   -601.5   -0.655   --       --    0.90 mm2, 54.5%       chain 0 at 35.5%, see scan-balance.rst
P2   9c1ab36  2     placement -0.752   -437.9   -0.663   --       --    0.90 mm2, 54%         chain 0 at 32.2%
P3   b14a812  2     placement -0.653   -458.6   -0.647   --       --    0.90 mm2, 54%         chains at 25% each, scan-balance.rst
T1-7 various  2, 1  placement --       --       --       --       --    --                    placement-timing.rst, labeler lane chain rebuilt
P4   5953c81  2     placement +0.377   0.000    -0.642   --       --    0.905 mm2, 54.2%      read the stale LANES 2 netlist
P5   5953c81  1     placement -0.006   -0.006   -0.680   --       --    0.893 mm2, 54.2%      lanes.rst
B1   6056109  1     route     +0.673   0.000    +0.023   0        0     0.922 mm2, 54.9%      backend-lanes1-route.rst
S1   41a632a  1     sign-off  -0.631   --       -0.204   0        0     0.92 mm2, 55%         signoff-runs.rst, 8 checks failed
S2   184b4f3  1     sign-off  +0.718   0.000    +0.041   0        0     0.923 mm2, 55%         signoff-runs.rst, 4 checks failed
S3   723d106  1     sign-off  +0.709   0.000    +0.053   0        0     0.925 mm2, 55%         signoff-runs.rst, SIGNOFF PASS
S4   93a840e  1     sign-off  +0.599   0.000    +0.061   0        0     0.929 mm2, 55%         signoff-runs.rst, rtl and record failed
S5   1a70a89  1     sign-off  -0.091   -0.99    +0.083   0        0     0.936 mm2, 55%         signoff-runs.rst, slack, electrical, crossings failed
S6   697bf42  1     sign-off  +0.244   0.000    +0.063   0        0     0.923 mm2, 55%         signoff-runs.rst, SIGNOFF PASS
R1   e63a77a  1     release   +0.244   0.000    +0.063   0        0     0.923 mm2, 55%         signoff-runs.rst, SIGNOFF PASS, release 1.0
E1   72a5cde  1     ECO       +0.244   0.000    +0.063   0        0     0.923 mm2, 55%         eco-rev11.rst, frozen and goals failed
E2   48e659a  1     ECO       +0.244   0.000    +0.063   0        0     0.923 mm2, 55%         eco-rev11.rst, partial sign-off, all passed
R2   244bfa2  1     release   +0.244   0.000    +0.063   0        0     0.923 mm2, 55%         eco-rev11.rst, PASS both, ECO part in a second start
R3   b6c690e  1     release   +0.244   0.000    +0.063   0        0     0.923 mm2, 55%         eco-rev11.rst, SIGNOFF PASS both, release 1.1
G1   369216a  1     grade     +0.253   0.000    -0.712   --       0     0.934 mm2, 55%         grade125.rst, SPEF in the corner scenes; sign-off slack +0.230/+0.035
G4   efcde66  1     grade     +0.237   0.000    +0.042   --       0     --                    grade125.rst, tree on release 1.0's placement, 3 checks failed
G5   05a3b26  1     grade     +0.230   0.000    +0.035   --       0     0.934 mm2, 55%         grade125.rst, SIGNOFF PASS, 125 MHz grade
R4   c7a6a97  1     release   +0.230   0.000    +0.035   --       0     0.934 mm2, 55%         grade125.rst, SIGNOFF PASS all three, release 1.2
SB1  5712287  1     spares    +0.199   0.000    +0.047   --       0     0.955 mm2, 56%         spares-rev12.rst, SIGNOFF PASS, spare base, record written
M2   8e68c25  1     ECO       +0.199   0.000    +0.047   --       0     0.955 mm2, 56%         spares-rev12.rst, revision 1.2, goals failed (cells_removed 1)
R5   ebab9bf  1     release   +0.199   0.000    +0.047   --       0     0.955 mm2, 56%         spares-rev12.rst, four SIGNOFF PASS, spare base killed for memory
R5b  ebab9bf  1     sign-off  +0.199   0.000    +0.047   --       0     0.955 mm2, 56%         spares-rev12.rst, SIGNOFF PASS, spare base on R5's layout
R6   523735e  1     release   --       --       --       --       --    --                    spares-rev12.rst, stopped by a machine shutdown
R7   e9cd957  1     release   +0.199   0.000    +0.047   --       0     0.955 mm2, 56%         spares-rev12.rst, SIGNOFF PASS all five, release 1.3
Q1   ae55e18  1     sign-off  +0.507   0.000    +0.068   --       0     0.807 mm2, 52.5%       power-rev13.rst, revision 1.3, 20.92 mW, 3 checks failed
L2   (note)   1     route     +0.446   0.000    +0.065   --       0     0.807 mm2, 52.5%       power-rev13.rst, chains by weight, tree still deep
Q2   c510216  1     sign-off  --       --       --       --       0     0.809 mm2, 52.5%       power-rev13.rst, gates with their banks, antenna failed, stopped
Q3   cecf3e0  1     sign-off  +0.449   0.000    +0.049   --       0     0.809 mm2, 52.5%       power-rev13.rst, SIGNOFF OPEN (mutants pending), 20.80 mW
Q4   5b3b8a3  1     sign-off  +0.449   0.000    +0.049   --       0     0.809 mm2, 52.5%       power-rev13.rst, Q3's layout at the release bars, only mutants failed
R8   8a3d498  1     release   +0.449   0.000    +0.049   --       0     0.809 mm2, 52.5%       power-rev13.rst, five SIGNOFF PASS, revision 1.3 failed mutants
Q5   6d28c6b  1     sign-off  --       --       --       --       --    --                    mutants-rev13.rst, mutants alone, 25 of 30 with row_pairs
Q6   6d28c6b  1     sign-off  --       --       --       --       --    --                    mutants-rev13.rst, gatesim alone on Q3's netlists, 24 of 24
R9   6d28c6b  1     release   +0.449   0.000    +0.049   --       0     0.809 mm2, 52.5%       mutants-rev13.rst, five SIGNOFF PASS, revision 1.3 failed mutants at 25 of 30
Q7   7e1c749  1     sign-off  +0.418   0.000    +0.045   --       0     0.812 mm2, 52.6%       rev13-faults.rst, mended revision 1.3 at the release bars, mutants 25 of 30 and record failed
Q8   7e1c749  1     sign-off  +0.418   0.000    +0.045   --       0     0.812 mm2, 52.6%       rev13-faults.rst, Q7's layout with --record, record renewed
R10  8ee2d40  1     release   +0.418   0.000    +0.045   --       0     0.812 mm2, 52.6%       rev13-faults.rst, five SIGNOFF PASS, revision 1.3 failed mutants at 25 of 30
Q9   397289c  1     sign-off  +0.542   0.000    +0.055   --       0     0.814 mm2, 52.6%       rev13-clears.rst, FIFO clears mended, at the release bars, mutants 25 of 30 and record failed
Q10  fba720c  1     sign-off  +0.542   0.000    +0.055   --       0     0.814 mm2, 52.6%       rev13-clears.rst, Q9's layout with --record, record renewed, SIGNOFF OPEN
Q11  7638438  1     sign-off  +0.542   0.000    +0.055   --       0     0.814 mm2, 52.6%       rev13-clears.rst, Q9's layout at the release bars, only mutants failed (25 of 30)
Q12  4478b84  1     sign-off  +0.488   0.000    +0.084   --       0     0.814 mm2, 52.6%       rev13-strobe.rst, strobe in a clear mended, --record, record renewed, electrical failed (mux select slew)
Q13  250c7a8  1     sign-off  +0.488   0.000    +0.084   --       0     0.814 mm2, 52.6%       rev13-strobe.rst, slew and load ECO, at the release bars, only mutants failed (25 of 30)
F1   c50d05e  1     sign-off  --       --       --       --       --    --                    fill-trunk.rst, electrical alone on release 1.0 and the spare base, passed; clock slew 0.297/0.265 ns with its parasitics
S7   7a56bd2  1     sign-off  +0.244   0.000    +0.063   --       0     0.923 mm2, 55%         fill-trunk.rst, release 1.0 with the trunk repeater and new fill, SIGNOFF PASS
R11  7a56bd2  1     release   +0.244   0.000    +0.063   --       0     0.923 mm2, 55%         fill-trunk.rst, four SIGNOFF PASS, revision 1.1 stopped by memory (R11b), revision 1.3 failed mutants
R11b 7a56bd2  1     sign-off  +0.244   0.000    +0.063   --       0     0.923 mm2, 55%         fill-trunk.rst, revision 1.1 on R11's layout, SIGNOFF PASS
==== ======== ===== ========= ======== ======== ======== ======== ===== ===================== ==============================

Commands of a placement run, from the project's root (build/ is a link to a
folder outside the checkout):

.. code-block:: sh

   make FLOW_BUILD=build/trial/flow1 SYNTH_DIR=build/trial/synth1 \
       synth place gates check-floorplan

Run P1 used a netlist synthesized from the tree of about 22:09 on the day of
the first placement; its commit was not recorded. Run L2 was laid out from
commit 45e4be2 with the weighted split of the scan regions that commit
bfb8d16 then added; its setup and hold are the flow's final figures.

Run P4 was meant for LANES 1, but the place target read the default
netlist, a LANES 2 synthesis of about 22:30. The Makefile now takes the
netlist from the synthesis folder of the same call.

placed.png is the placement of run P5, drawn by ``flow/image.tcl`` and
shrunk by ``flow/shrink_png.py``.
