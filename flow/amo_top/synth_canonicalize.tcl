# ==============================================================================
# synth_canonicalize.tcl : clean the slice black boxes before synthesis
# ==============================================================================
# Each slice instance keeps the parameters of its black box, the default
# WINDOW_DEPTH and a generate index of its body among them, and the netlist
# reader of OpenROAD rejects an instance with parameters. The slices are
# instantiated without an override, so every parameter is dropped.
set slice_cells [tee -q -s result.string dump t:amo_slice]
set parameters {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $slice_cells] {
  lappend parameters $name
}
foreach name [lsort -unique $parameters] {
  setparam -unset $name t:amo_slice
}
puts "synth_canonicalize: dropped parameters [lsort -unique $parameters] from the slices"
