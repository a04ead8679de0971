# Libraries of one corner

# Read every flavour in use and the SRAM views, for one corner alone
# The SRAMs have a typical view only, which serves every corner.
proc view_read_libraries { directory corner } {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob $directory/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]]
      read_liberty [lindex $files 0]
    }
  }
  foreach macro $::env(SRAM_MACROS) {
    read_liberty $directory/$macro.lib
  }
}
