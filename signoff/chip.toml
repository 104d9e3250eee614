# Rewarewa-WMSP sign-off settings of the chip, shared by the configuration
# of each revision and speed grade: macros, corners, crossings, inserted
# scan, physical views, decks, supply feeds and pad pins. The configurations
# add their limits, modes, design description and layout files.

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Pad cells' timing views beside the core library of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_rx.write_gray", "u_core.u_adc_rx.read_gray", "u_core.u_out_tx.write_gray", "u_core.u_out_tx.read_gray"]
reason = "Gray-coded pointers of the ADC FIFO and the output FIFO. Each bit passes its own two-flop synchronizer, and each pointer moves one entry at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_rx.convert_toggle", "u_core.u_adc_rx.row_end_toggle", "u_core.u_adc_rx.overflow_toggle"]
reason = "The convert strobe and the row end pass from the core clock to the link clock as toggles, and the overflow flag returns as a toggle. Each changes at most once per row"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.write_toggle", "u_core.u_spi_regs.read_req_toggle", "u_core.u_spi_regs.read_ack_toggle"]
reason = "The SPI write and read request toggles enter the core clock domain, and the read acknowledge toggle returns to the SPI clock, where edges 9 to 15 synchronize it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.link_req_q", "u_core.u_clock_reset.u_sync_link_clear.q", "u_core.u_out_tx.link_idle"]
reason = "Soft reset request to the link clock and its acknowledge back, and the output port's idle level for the BIST start condition"

[[crossing]]
scheme = "synchroniser"
from = ["out_pause"]
reason = "out_pause is asynchronous from the host and passes a two-flop synchronizer on link_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_rx.fifo"]
reason = "ADC FIFO entries are written on link_clk and read on core_clk only while the synchronized write pointer shows them filled"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_rx.event_row"]
reason = "The row number of a convert strobe is held from the strobe until the next one, a step period later, and the link side loads it when the synchronized convert toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.write_addr", "u_core.u_spi_regs.write_data"]
reason = "A register write is held on the SPI clock from edge 32 and the core loads it when the synchronized write toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.cmd_addr"]
reason = "The read address is held from edge 8 to the end of the transfer and the core reads it when the synchronized read request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.read_data_hold"]
reason = "Read data, the reference words among it, is held on the core clock with the acknowledge toggle and loaded into the SPI shift register at edge 16 once the synchronized acknowledge matches the request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clock_reset.u_core_rst_sync.*", "u_core.u_clock_reset.u_link_rst_sync.*"]
modes = ["func", "mbist"]
reason = "rst_n is asserted asynchronously and released through the core and link reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "spi_cs_n"]
to = ["u_core.u_spi_regs.*"]
modes = ["func", "mbist"]
reason = "spi_sclk runs only while spi_cs_n is low, so the SPI flops take rst_n and the spi_cs_n clear directly. The host keeps spi_cs_n high for 1 us after rst_n rises and lets it fall only while spi_sclk is low, so no rising edge meets a release"

[[crossing]]
scheme = "static"
from = ["u_core.u_mbist.*", "u_core.u_ofifo.b_rdata"]
to = ["u_core.u_ofifo.*", "u_core.u_mbist.signatures", "u_core.u_mbist.mismatch_q3"]
modes = ["func"]
reason = "Output FIFO port B is on link_clk outside BIST. The BIST controller's port B inputs are then held with BIST disabled, and it does not read port B data"

[[crossing]]
scheme = "static"
from = ["u_core.u_out_tx.read_bin", "u_core.u_out_tx.read_gray", "u_core.u_out_tx.read_pipe", "u_core.u_out_tx.queue_count", "u_core.u_out_tx.gen_pointer_sync[*].u_sync_write_gray.q", "u_core.u_ofifo.b_rdata", "u_core.u_clock_reset.u_link_rst_sync.stage2_q", "u_core.u_clock_reset.u_sync_link_clear.q"]
to = ["u_core.u_ofifo.*", "u_core.u_out_tx.queue"]
modes = ["mbist"]
reason = "Output FIFO port B is on core_clk while BIST runs. BIST starts only with the port B reader idle and the link domain out of reset and clear, and both domains are reset after it"

[[crossing]]
scheme = "other"
from = ["rst_n", "out_pause"]
modes = ["shift", "capture"]
reason = "In test mode the tester drives rst_n straight to every flop, past the synchronizers, and holds out_pause steady"

# Scan added by the layout

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are added after placement. With scan_en and test_mode at 0 every flop takes its functional input and scan_out carries the status levels, as in the RTL"

# Physical views the layout was made with: the open flow's IHP platform
# LEFs, which carry the pad and bond pad abstracts, and their layouts
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# The kit's extra rules run on one core and take hours on this die; a
# release of this size leaves them out too
[decks]
extra_rules = false

# Supply feeds: the point of the core ring that faces each of the five VDD
# and five VSS pads, printed by flow/power_sources.py from the final DEF.
# They follow the core size, so print them again when the core changes.
[power]
sources.VDD = [["TopMetal2", 406.0, 2614.18], ["TopMetal2", 2422.0, 2614.18], ["TopMetal2", 910.0, 353.12], ["TopMetal2", 2422.0, 353.12], ["TopMetal1", 353.12, 532.0]]
sources.VSS = [["TopMetal2", 532.0, 2589.18], ["TopMetal2", 2548.0, 2589.18], ["TopMetal2", 1036.0, 378.12], ["TopMetal2", 2548.0, 378.12], ["TopMetal1", 378.12, 406.0]]

# The output pads' own slew and load limits lie below the 5 pF board load,
# while their timing tables reach it, so the pad pins are held to the tables
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "the output pad cells' Liberty limits (about 2.1 pF, 1.2 ns) are below the board load of 5 pF that the specification sets, and their delay tables cover that load"
