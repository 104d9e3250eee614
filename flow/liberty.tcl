# Timing views of each corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Take the kit's views, or those that sign-off reads
# Sign-off times the cells with the open flow's IHP platform views, which are
# older than the kit's, and the 512x64 SRAM with the platform's view too. The
# 125 MHz grade's stages read the same files (TIMING_VIEWS=signoff). The
# platform's 512x64 views give one pin limit as a quoted string, so the
# grade reads a run-time copy with the number written out (SRAM_LIB_DIR).
# Keep the loop inside a procedure, because the scripts that source this
# file hold a corner of their own in the global variable corner.
proc corner_views {} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set timing_views [expr {[info exists ::env(TIMING_VIEWS)] ? $::env(TIMING_VIEWS) : "kit"}]
  set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set io_names {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}

  # The SRAMs have no fast view at -40 C, so their -55 C view stands in.
  set sram_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

  set views [dict create]
  foreach corner {slow typ fast} {
    set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
    if {$timing_views eq "signoff"} {
      set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
    }
    dict set views $corner [list $cells $kit/sg13g2_io/lib/sg13g2_io_[dict get $io_names $corner].lib]
    foreach master $::sram_masters {
      set view $kit/sg13g2_sram/lib/${master}_[dict get $sram_names $corner].lib
      if {$timing_views eq "signoff" && $master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        set view $::env(SRAM_LIB_DIR)/${master}_[dict get $sram_names $corner].lib
      }
      dict lappend views $corner $view
    }
  }
  return $views
}
set corner_libs [corner_views]
set slow_libs [dict get $corner_libs slow]
set fast_libs [dict get $corner_libs fast]
