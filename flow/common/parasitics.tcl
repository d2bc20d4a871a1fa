# Parasitics of a routed layout for the timer: extracted with the platform's rules, written as SPEF and
# read back, once for each loaded corner.
proc read_extracted_parasitics {rules spef corner_names} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  if {[llength $corner_names] > 1} {
    foreach corner $corner_names {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Renames each net that bears the name of an instance. SPEF writes a net's inner nodes as NET:N and an
# instance's pins as INSTANCE:PIN, so a reader takes such a net's nodes for pins and loses its parasitics.
proc separate_net_names {suffix} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename "${name}_$suffix"
      incr renamed
    }
  }
  puts "net names: $renamed nets renamed apart from their instances"
  return $renamed
}
