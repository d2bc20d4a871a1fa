foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
write_verilog $::env(OUT)
