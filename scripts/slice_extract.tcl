# SPEF of a routed level at the three RC corners: env(EXTRACT_DB) to env(EXTRACT_OUT)_CORNER.spef
read_db $::env(EXTRACT_DB)

# cut resistances
# Sign-off's extraction sets every cut layer's resistance (ohm a cut) before it extracts. The
# technology LEF gives Via3 and TopVia1 none, so without these their vias count as shorts.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# nominal
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_OUT)_typ.spef

# max and min RC
# The kit has one rule set. The slow and fast views take its capacitance 12% up and down
# through the SPEF's capacitance unit, as sign-off's max and min RC corners do, and keep
# its resistance.
set handle [open $::env(EXTRACT_OUT)_typ.spef]
set nominal [read $handle]
close $handle
foreach corner {slow fast} unit {1.12 0.88} {
  if {[regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $unit PF" scaled] != 1} {
    error "no '*C_UNIT 1 PF' line in $::env(EXTRACT_OUT)_typ.spef"
  }
  set handle [open $::env(EXTRACT_OUT)_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
  puts "wrote $::env(EXTRACT_OUT)_$corner.spef (C_UNIT $unit PF)"
}
