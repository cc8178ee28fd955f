# ==============================================================================
# flat_link.tcl : top and slice netlists linked as one design
# ==============================================================================

# The slice enters as its netlist, so its abstract and Liberty view stay out.
# The extra LEFs add the macros that only the slice holds. The design is
# linked flat and takes one merged SPEF: linked with -hier and read with
# read_spef -path, in either order, every net across a slice edge showed no
# wire capacitance in report_net.
proc flat_link {top_netlist slice_netlist extra_lefs} {
  read_lef $::env(TECH_LEF)
  foreach lef [lsort -unique [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $extra_lefs]] {
    if {![string match *amo_slice* [file tail $lef]]} {
      read_lef $lef
    }
  }
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design amo_top
}
