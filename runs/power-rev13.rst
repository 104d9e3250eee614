Revision 1.3 power recovery
===========================

Revision 1.2 measured
---------------------

Revision 1.2 draws 62.65 mW on the dense 10 kHz workload at 125 MHz in
sign-off's power check (run R7, commit e9cd957, typical corner, activity of
the final netlist on the bench's workload run). Sign-off's groups:

============================ ========== ========== ========= =========
group                        internal   switching  leakage   total
============================ ========== ========== ========= =========
clock network                                                15.27 mW
sequential                                                   35.61 mW
combinational                                                 1.93 mW
SRAM macros                                                   3.48 mW
pads                                                          6.36 mW
all                          47.28 mW   15.23 mW   0.137 mW  62.65 mW
============================ ========== ========== ========= =========

``make power-units`` sums sign-off's ``power/instances.tsv`` by cell group
and unit, and fails unless the sum equals sign-off's ``power_mw``. Flops are
named by their unit after synthesis, while the logic cells are not, so logic
is one group. On revision 1.2 (R7's sign-off folder):

================================ ======= ========= ========= ========= =========
group                            cells   internal  switching leakage   total mW
================================ ======= ========= ========= ========= =========
clock tree buffers                 1,616     6.379     8.834    0.0005    15.214
adc_rx flops                       2,903    10.184     0.023    0.0020    10.209
labeler flops                      1,807     8.833     0.051    0.0012     8.885
pads                                 452     1.520     4.839    0.0000     6.360
SRAM wrapper flops                   753     3.776     0.012    0.0005     3.788
features flops                       792     3.762     0.012    0.0005     3.774
calib flops                          492     2.365     0.028    0.0003     2.394
closer flops                         390     1.931     0.001    0.0003     1.932
mbist flops                          298     1.596     0.000    0.0002     1.596
out_tx flops                         294     1.180     0.033    0.0002     1.213
repair and hold buffers           11,631     0.194     0.804    0.0018     1.000
spi_regs flops                       245     0.918     0.000    0.0002     0.918
logic cells                       30,817     0.255     0.557    0.0037     0.816
sequencer flops                      147     0.753     0.007    0.0001     0.760
SRAM ref0 to ref3, each                1     0.727     0.000    0.0004     0.728
SRAM ofifo                             1     0.236     0.002    0.0002     0.238
clock_reset flops                     25     0.139     0.000    0.0000     0.139
decap, fill, ties and diodes     186,137     0.000     0.000    0.1210     0.121
SRAM lmap0 to lmap2, each              1     0.095     0.000    0.0003     0.096
clock_reset logic                     20     0.019     0.022    0.0000     0.041
SRAM feat0 to feat2, each              1     0.012     0.000    0.0004     0.012
SRAM parent                            1     0.010     0.000    0.0001     0.010
spare cells                        1,534     0.001     0.006    0.0002     0.007
out_tx clock gate (out_clk)            1     0.002     0.001    0.0000     0.003
SRAM free                              1     0.001     0.000    0.0001     0.001
all                              240,367    47.282    15.233    0.1370    62.652
================================ ======= ========= ========= ========= =========

The 8,146 functional flops draw 35.6 mW, and the clock tree that drives
them another 15.2 mW, 81% of the chip together. Nearly all of the flops'
power is internal power of the clock pin: the BIST's 208 signature flops,
which never load on this workload, draw 5.36 uW each, and the average flop
on the core clock draws 4.8 uW. The ADC FIFO's 2,688 flops on the 100 MHz
link clock draw 3.44 uW each. The SRAM macros draw 3.48 mW, and each is
enabled only in cycles with a read or a write (the activity of every
``A_MEN`` and ``B_MEN`` pin follows its read and write enables). The
reference memories hold ``A_REN`` high while they are not enabled, which the
macro's view charges at 0.35 pJ a cycle (44 uW each at 125 MHz).
