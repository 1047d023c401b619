set stages [lindex $argv end]
set argv [lrange $argv 0 end-1]

# The lane's own synthesis script, run again to keep its inner stages, which
# guide eqcheck. The stages leave the netlist as it was, and make holds the two
# netlists equal byte for byte.
rename synthesize synthesize_in_script
proc synthesize {args} {
  synthesize_in_script {*}$args -stages $::stages
}

# Four threads. The netlist is the same at any count.
rename set_thread_count set_thread_count_in_script
proc set_thread_count {count} {
  set_thread_count_in_script 4
}

source tools/synth_lane.tcl
