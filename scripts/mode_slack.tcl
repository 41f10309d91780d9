# Worst setup and hold slack of the final database in one mode at one
# corner, with the stage's extracted parasitics. The flow mode reads the
# functional constraints with the flow's own on top, as the stages do.
source flow/settings.tcl
set corner $::env(SLACK_CORNER)
set mode $::env(SLACK_MODE)
set build $::env(BUILD_DIR)
set spef $build/eco/marimba_rlm.spef
if {![file exists $spef]} {
  error "mode_slack: $spef is missing"
}

read_libraries [list $corner] $repair_vts
read_db $build/eco/marimba_rlm.odb
set ::clock_tree_built 1
switch $mode {
  flow {
    read_sdc constraints/func.sdc
    read_sdc constraints/flow.sdc
  }
  func {
    read_sdc constraints/func.sdc
  }
  shift {
    read_sdc constraints/shift.sdc
  }
  default {
    error "mode_slack: unknown mode $mode"
  }
}
set_propagated_clock [all_clocks]
read_spef $spef

puts [format "slack %s %s setup %.2f hold %.2f" $mode [dict get $corner_codes $corner] \
  [sta::worst_slack -max] [sta::worst_slack -min]]
