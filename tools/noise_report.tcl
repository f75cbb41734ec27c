# ==============================================================================
# noise_report.tcl : router's list of reset nets that neighbours could flip
# ==============================================================================
# Writes NOISE_REPORT in the project's own form, read by
# scripts/check_reset_noise.py:
#   layout  PATH
#   flagged COUNT
#   net NAME SHARE total_ff TOTAL coupled_ff COUPLED wire_um LENGTH
#   end

source [file join [file dirname [info script]] .. eco layout.tcl]

set layout $::env(NOISE_DB)
set work [file rootname $::env(NOISE_REPORT)]
open_layout $layout $work
extract_layout $work.spef
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Flagged nets
# ------------------------------------------------------------------------------
# The design repair warns with RSZ-9971 of the nets ahead of set or reset
# pins that switching neighbours could flip, and names only the worst. Each
# trial takes the nets named so far off their loads and asks again, then
# undoes everything, so the count of the first trial is the design's.
proc flagged_worst {named} {
  begin_trial
  foreach name $named {
    set net [$::block findNet $name]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
      }
    }
  }
  utl::teeStringBegin
  repair_design
  set text [utl::teeStringEnd]
  end_trial -undo
  if {![regexp {Iteration \|} $text]} {
    error "noise_report: repair_design printed no table of repairs"
  }
  if {[regexp {RSZ-9971\] Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply} \
        $text -> count name share]} {
    return [list $count $name $share]
  }
  if {[regexp {RSZ-9971} $text]} {
    error "noise_report: an RSZ-9971 warning in a form not known here"
  }
  return {}
}

set first [flagged_worst {}]
set count [expr {[llength $first] ? [lindex $first 0] : 0}]
set named {}
set shares {}
set worst $first
while {[llength $worst] > 0} {
  lappend named [lindex $worst 1]
  lappend shares [lindex $worst 2]
  if {[llength $named] > $count} {
    break
  }
  set worst [flagged_worst $named]
}
if {[llength $named] != $count} {
  error "noise_report: the first trial counted $count nets, the trials named [llength $named]: $named"
}

# ------------------------------------------------------------------------------
# Couplings of the flagged nets
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(PNR_EXTRACT_OPTIONS) -pairs -for_timing
set lines {}
foreach name $named share $shares {
  utl::teeStringBegin
  report_net_couplings -digits 2 [get_nets $name]
  set text [utl::teeStringEnd]
  if {![regexp {: ([0-9.]+) fF, coupled ([0-9.]+)} $text -> total coupled]} {
    error "noise_report: no couplings reported for $name"
  }
  set wire [[$block findNet $name] getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  lappend lines [format "net %s %s total_ff %s coupled_ff %s wire_um %.1f" $name $share $total $coupled $length]
}

set report [open $::env(NOISE_REPORT) w]
puts $report "layout  $layout"
puts $report "flagged $count"
puts $report [join $lines \n]
puts $report "end"
close $report
puts "noise_report: $count flagged, $::env(NOISE_REPORT)"
