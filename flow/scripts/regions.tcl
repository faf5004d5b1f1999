# Pass-through register banks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half [expr {$::env(PASS_BANK_HEIGHT) / 2.0}]

# Each register stage stands in the spine at one third or two thirds of the
# height: north to south stage 1 at 1179.4 and stage 2 at 589.7, south to north
# the other way round. Revision C's banks follow its height and spine.
if {$::env(REV) eq "c"} {
  set banks {
    580.86  {*u_fsb.n2s_stage2_q* *u_fsb.s2n_stage1_q*}
    1161.72 {*u_fsb.n2s_stage1_q* *u_fsb.s2n_stage2_q*}
  }
  set bank_x {970.56 1250.56}
} else {
  set banks {
    589.7  {*u_fsb.n2s_stage2_q* *u_fsb.s2n_stage1_q*}
    1179.4 {*u_fsb.n2s_stage1_q* *u_fsb.s2n_stage2_q*}
  }
  set bank_x {1010 1290}
}

foreach {y patterns} $banks {
  set region [odb::dbRegion_create $block "pass_bank_$y"]
  odb::dbBox_create $region [expr {round([lindex $bank_x 0] * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
    [expr {round([lindex $bank_x 1] * $dbu)}] [expr {round(($y + $half) * $dbu)}]
  set group [odb::dbGroup_create $region "pass_bank_$y"]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
        $group addInst $inst
        incr count
      }
    }
  }
  puts "Bank at y = $y holds $count registers"
}
