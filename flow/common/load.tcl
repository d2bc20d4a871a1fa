# Vt flavours present in a netlist, as the cell names' suffixes give them (R, L, SL, SRAM)
proc netlist_vt_flavours {netlist} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set flavours {}
  foreach {match flavour} [regexp -all -inline {_ASAP7_75t_(R|L|SL|SRAM)\s} $text] {
    dict set flavours $flavour 1
  }
  return [lsort [dict keys $flavours]]
}

proc load_lefs {} {
  global tech_lef lib_dir platform_dir macro_masters
  read_lef $tech_lef
  foreach lef [lsort [glob $lib_dir/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Liberty of the restricted views for each named corner and each Vt flavour of the netlist. The macros
# have a typical view alone, which serves every corner under the SDC's derate.
proc load_libraries {corner_names} {
  global lib_dir platform_dir macro_masters liberty_families corners netlist

  load_lefs

  set kit_flavour {R RVT L LVT SL SLVT SRAM SRAM}
  set flavours [netlist_vt_flavours $netlist]
  if {[llength $corner_names] > 1} {
    define_corners {*}$corner_names
  }
  foreach corner $corner_names {
    set process [dict get $corners $corner]
    set corner_option [expr {[llength $corner_names] > 1 ? [list -corner $corner] : {}}]
    foreach flavour $flavours {
      foreach {family date} $liberty_families {
        set pattern $lib_dir/asap7sc7p5t_${family}_[dict get $kit_flavour $flavour]_${process}_nldm_${date}.lib*
        foreach liberty [glob -nocomplain $pattern] {
          read_liberty {*}$corner_option $liberty
        }
      }
    }
    foreach macro $macro_masters {
      read_liberty {*}$corner_option $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

# A database of an earlier stage, with its timing set up for the loaded corners
proc load_stage {odb} {
  global func_sdc platform_dir
  read_db $odb
  read_sdc $func_sdc
  source $platform_dir/setRC.tcl
}

# Database and DEF of a finished stage
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}
