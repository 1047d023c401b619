source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several corners loaded, every view takes the
# slow corner's clock-to-output, which hides hold misses at the fast one.
set corner [setting HANDOFF_CORNER]
read_libraries [setting HANDOFF_LIBERTY]
read_db [readable [setting HANDOFF_DB]]
read_spef [readable [setting HANDOFF_SPEF]]
set design [current_design]
check_parasitics "$design $corner"

# The constraints come without their driving cells, which the model would
# otherwise count into every arc from the clock port's driver.
read_sdc [readable [setting HANDOFF_SDC]]
set_propagated_clock [all_clocks]
puts [format "handoff: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $design $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

write_timing_model -cell_name $design [setting HANDOFF_LIBERTY_OUT]
puts "handoff: $design timing model for $corner written"
