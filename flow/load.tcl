# Physical and slow corner views

source [file join [file dirname [info script]] liberty.tcl]

# Read the physical views that sign-off reads: the open flow's IHP platform
# for the technology, cells, pads and bond pad, and the kit for the SRAMs it
# lacks. The kit's own technology LEF has via rules that the platform's lacks,
# and a DEF that uses them does not read back there.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/sg13g2_io.lef
read_lef $platform/bondpad_70x70.lef
foreach master $sram_masters {
  if {[file exists $platform/$master.lef]} {
    read_lef $platform/$master.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}

# Read the slow corner timing views
foreach lib $slow_libs {
  read_liberty $lib
}
