# ------------------------------------------------------------------------------
# scan_replace.tcl : swap every flip-flop for its scan twin
# ------------------------------------------------------------------------------
# Sourced into the loaded design right after the floorplan. It must run before
# the power grid is built, because the kit's grid and the swap do not mix.

set scan_block [ord::get_db_block]
set scan_db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan enable net
# ------------------------------------------------------------------------------
# The port feeds its input pad, and the pad's core pin is the scan enable.
# The bond pad on the same port net is passed over.
set scan_enable_net ""
set scan_port [$scan_block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "scan_replace: the design has no scan_en port"
}
foreach iterm [[$scan_port getNet] getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* $master]} {
    set scan_enable_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$scan_enable_net eq "" || $scan_enable_net eq "NULL"} {
  error "scan_replace: no pad drives a net from scan_en"
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# odb cannot swap masters whose pins differ, so each flop is rebuilt under its
# own name with the same connections, and the scan pins are added.
set swapped 0
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(df\w+)$} $master_name -> stem]} {
    continue
  }
  set twin [$scan_db findMaster sg13g2_s$stem]
  if {$twin eq "NULL"} {
    error "scan_replace: $master_name has no scan twin"
  }

  set name   [$inst getName]
  set pins   {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  set placed [$inst isPlaced]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $scan_block $twin $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  if {$placed} {
    $scan_inst setOrient $orient
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus PLACED
  }
  incr swapped
}

# ------------------------------------------------------------------------------
# Leftovers
# ------------------------------------------------------------------------------
# Storage latches stay off the chains. Any other latch is an error.
set latches {}
set storage 0
foreach inst [$scan_block getInsts] {
  if {![string match sg13g2_dl* [[$inst getMaster] getName]]} continue
  set kept 0
  foreach pattern $scan_storage_latches {
    if {[string match $pattern [$inst getName]]} {
      set kept 1
    }
  }
  if {$kept} {
    incr storage
  } else {
    lappend latches [$inst getName]
  }
}
if {[llength $latches]} {
  error "scan_replace: latches cannot join a chain: [lrange $latches 0 4]"
}
if {$storage} {
  puts "scan_replace: $storage storage latches left off the chains"
}

puts "scan_replace: $swapped flip-flops swapped, scan enable on [$scan_enable_net getName]"
