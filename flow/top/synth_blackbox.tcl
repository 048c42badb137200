# The parser copies the slice's parameter and its generate loop variables onto
# every black-box instance, and the netlist readers downstream accept no
# parameters on a cell. The slice is built with its defaults, so they go.
set dump [tee -q -s result.string dump t:wpf_slice]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $dump] {
  setparam -unset $name t:wpf_slice
}
