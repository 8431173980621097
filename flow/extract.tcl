# Extraction of a routed layout

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Read the slow cells only for their units, which the platform's RC values are given in.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

# Give every via layer the kit's resistance. The technology LEF has none, and vias taken as shorts put the clock of a macro 3.8 ps early at the fast corner.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    puts [format "%s %.1f ohm a cut" [$layer getName] [$layer getResistance]]
  }
}

# ASAP7 has one set of extraction rules, so every corner is timed on the same parasitics.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)

# Give the parasitics a fixed date in place of the writer's, so that two extractions of one layout are equal byte for byte.
set file [open $::env(OUTPUT_SPEF) r]
set text [read $file]
close $file
if {![regsub {\n\*DATE "[^"\n]*"\n} $text "\n*DATE \"0\"\n" text]} {
  error "no *DATE line in $::env(OUTPUT_SPEF)"
}
set file [open $::env(OUTPUT_SPEF) w]
puts -nonewline $file $text
close $file
puts "wrote [file tail $::env(OUTPUT_SPEF)]"
