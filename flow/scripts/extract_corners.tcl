# Parasitics of each timing corner

# RC corner and capacitance factor of each timing corner. Resistance stays
# as extracted at every corner, as in sign-off's timing.
# Factors: sign-off's corner SPEFs are its nominal extraction with C_UNIT 1.12 PF (slow, max RC) and 0.88 PF (fast, min RC), R_UNIT 1 OHM.
set rc_corners {slow {max 1.12} fast {min 0.88}}
set extract_script [file normalize [info script]]

# Copy a SPEF with its capacitance unit scaled
proc write_scaled {raw spef factor} {
  set in [open $raw]
  set out [open $spef w]
  fconfigure $in -translation binary
  fconfigure $out -translation binary
  set found 0
  while {!$found && [gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $factor}] $unit"
      set found 1
    }
    puts $out $line
  }
  if {!$found} {
    close $in
    close $out
    error "$raw has no C_UNIT line"
  }
  fcopy $in $out
  close $in
  close $out
}

# Extract the routed layout of this session and time each corner with its
# own parasitics. The router's extraction reads about 0.1 fF a pin more
# than sign-off's, so the layout goes to OpenROAD's as a DEF.
proc extract_corners {prefix} {
  set def $prefix.extract.def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_PREFIX) $prefix
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  puts "Extracting [file tail $def] in OpenROAD, log in $prefix.extract.log"
  set failed [catch {exec $openroad -no_splash -exit -threads [ord::thread_count] $::extract_script >& $prefix.extract.log}]
  unset ::env(EXTRACT_DEF) ::env(EXTRACT_PREFIX)
  if {$failed} {
    error "extraction failed, see $prefix.extract.log"
  }
  file delete $def
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# In an OpenROAD session of its own, extract a routed DEF once for each
# corner. Read with the technology LEF, the layout takes that LEF's cut
# resistances (20 ohms on Via1 to Via4), as sign-off's extraction does,
# and not the 2 ohms that the platform's RC settings leave in the layout
# database for estimates.
if {[info exists ::env(EXTRACT_DEF)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
  read_def $::env(EXTRACT_DEF)
  define_process_corner -ext_model_index 0 nominal
  foreach corner $::env(CORNERS) {
    lassign [dict get $rc_corners $corner] rc factor
    puts "Extracting the $corner corner at $rc RC, capacitance x$factor"
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    set spef $::env(EXTRACT_PREFIX)_$corner.spef
    write_spef $spef.raw
    write_scaled $spef.raw $spef $factor
    file delete $spef.raw
    puts "Wrote $spef"
  }
}
