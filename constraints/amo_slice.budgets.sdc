# Partition budgets on the slice's side, for the layout flow
#
# The repair of the routed slice reads this file after its functional
# constraints, once the levels' clocks are balanced (flow/eco.tcl), so that
# its repairs see each partition's port budgets on the partition's pins. Sign-off and flat timing do not read it: they time the partitions'
# own views. Each budget counts from the mean clock arrival at the registers,
# as partition_budgets.sdc says, and the slice's setup uncertainty is taken
# back, since the partition's own constraints carry it.
#
# - An input pin of a partition becomes an end with the required time that
#   the budget gives: the partition's registers capture what arrives by the
#   mean arrival plus the budget.
# - An output pin of a partition becomes a start at the time that the budget
#   leaves the partition: the cycle less the time that the slice needs
#   beyond the pin. The partition's own, earlier arrival stays timed too.
#
# BUDGET_MARGIN (ps) asks for this much more than each budget, for the
# difference between this estimate and the extracted wires; the slice's
# flow settings set it.

source [file join [file dirname [info script]] partition_budgets.sdc]
source /opt/signoff/sdc.tcl

set budget_margin [expr {[info exists ::BUDGET_MARGIN] ? $::BUDGET_MARGIN : 0}]
# A path from a partition's output starts at the reference register's clock
# pin below, and the timer credits the clock path that it shares with the
# capturing register (clock reconvergence pessimism), which the budgets' own
# check does not. BUDGET_CRPR (ps) asks that much more at outputs.
set budget_crpr [expr {[info exists ::BUDGET_CRPR] ? $::BUDGET_CRPR : 0}]
set budget_clock core_clk
# The cycle less the setup uncertainty of amo_slice.func.sdc
set budget_cycle [expr {[get_property [get_clocks $budget_clock] period] - 40}]

# The budgets count from the register nearest the slice's mean arrival, as
# the slice's own port budgets do, so that they follow the clock at each
# corner; the layout holds every partition's registers at that mean. That
# register's clock path carries the on-chip variation, late where it
# launches and early where it captures; its share at the slow corner, read
# now, is taken back, so that a budget counts from the mean itself there.
# A partition's own clock pin would not serve as the reference: the budgets
# would then need its insertion, which differs between the corners.
set budget_core [at_mean_arrival $budget_clock]
set budget_mean 0.0
set budget_launch 0.0
set budget_capture 0.0
# With ideal clocks, before the tree is built, the budgets count from the
# clock's edge and no register serves as reference.
set budget_reference_at [lsearch $budget_core -reference_pin]
if {$budget_reference_at >= 0} {
  set budget_reference [lindex $budget_core [expr {$budget_reference_at + 1}]]
  set budget_scenes [lmap scene [sta::scenes] { $scene name }]
  set budget_scene [expr {"slow" in $budget_scenes ? "slow" : [lindex $budget_scenes 0]}]
  with_output_to_variable budget_text {report_arrival -scene $budget_scene -digits 3 $budget_reference}
  if {![regexp "\\($budget_clock \\^\\) r (\\S+):(\\S+)" $budget_text -> budget_early budget_late]} {
    error "amo_slice.budgets.sdc: no arrival of $budget_clock at [get_full_name $budget_reference]"
  }
  set budget_mean [expr {($budget_early + $budget_late) / 2}]
  set budget_launch [expr {$budget_late - $budget_mean}]
  set budget_capture [expr {$budget_mean - $budget_early}]
}

# Budgeted pin groups of each partition: pattern, direction, budget, and
# whether the clock credit above is asked back. The record outputs of a bank
# end at the ordering partition's record inputs, whose own budget then
# applies at the same time, with the same register as reference at both ends.
set budget_groups {
  amo_bank {
    issue_*                 input  $issue_arrival       0
    rec_*                   output $record_required     0
    sweep_busy              output $sweep_required      1
    core_rst_n              input  $reset_arrival       0
    scan_in*                input  $scan_arrival        0
    scan_out*               output $scan_required       1
  }
  amo_order {
    rec*_*                  input  $record_arrival      0
    rsp_*                   output $response_required   1
    reissue_*               output $reissue_required    1
    park_event              output $event_required      1
    wake_event              output $event_required      1
    core_rst_n              input  $reset_arrival       0
    scan_in*                input  $scan_arrival        0
    scan_out*               output $scan_required       1
  }
}

foreach {instance partition} {u_bank0 amo_bank u_bank1 amo_bank u_bank2 amo_bank u_bank3 amo_bank u_order amo_order} {
  foreach {pattern direction budget credit} [dict get $budget_groups $partition] {
    set budget [expr $budget]
    set pins {}
    foreach pin [get_pins $instance/$pattern] {
      if {[get_property $pin direction] eq $direction} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      error "amo_slice.budgets.sdc: no $direction pin of $instance matches $pattern"
    }
    if {$direction eq "input"} {
      set delay [expr {$budget_cycle - $budget + $budget_margin - $budget_capture}]
      set_output_delay {*}$budget_core -max $delay $pins
    } else {
      set delay [expr {$budget_cycle - $budget + $budget_margin + $credit * $budget_crpr - $budget_launch}]
      set_input_delay {*}$budget_core -max $delay $pins
    }
  }
}
