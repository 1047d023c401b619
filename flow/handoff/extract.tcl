source [file join [file dirname [info script]] common.tcl]

set corner [setting HANDOFF_CORNER]
set rules [readable [setting HANDOFF_RULES]]

# The rules file must hold exactly one model, which then serves every corner.
set models ""
set file [open $rules]
while {[gets $file line] >= 0} {
  if {[regexp {^DensityRate\s+(\d+)} $line -> models]} break
}
close $file
if {$models ne "1"} {
  handoff_fail "$rules holds [expr {$models eq "" ? "no" : $models}] models, one expected"
}

read_db [readable [setting HANDOFF_DB]]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef [setting HANDOFF_SPEF]
puts "handoff: [current_design] extracted for $corner with model 0 of [file tail $rules]"
