foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SINKS OF A NET
# Buffers and inverters are followed to the cells behind them. A sink is reported as
# instance/pin and master, with its distance from the port in um (Manhattan).
proc repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[repeater $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[sinks_of [$out getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# REPORT
set out [open $::env(OUT) w]
puts $out [format "%-18s %6s %6s %8s  %s" port sinks flops far_um "first sinks"]
foreach pattern $::env(PORTS) {
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] ok px py
    set sinks [sinks_of [$bterm getNet]]
    set flops 0
    set far 0.0
    set names {}
    foreach iterm $sinks {
      set inst [$iterm getInst]
      if {[$inst isBlock] == 0 && [[$iterm getMTerm] getName] in {D SI}} {
        incr flops
      }
      lassign [$inst getLocation] ix iy
      set far [expr {max($far, (abs($ix - $px) + abs($iy - $py)) / double($dbu))}]
      if {[llength $names] < 3} {
        lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    puts $out [format "%-18s %6d %6d %8.1f  %s" [$bterm getName] [llength $sinks] $flops $far [join $names " "]]
  }
}
close $out
