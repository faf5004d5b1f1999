# Layout with one spare flip-flop on a scan chain

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]

# Take the first spare flip-flop
set spare ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  puts "No spare flip-flop in $::env(SPARE_DEF)"
  exit 1
}

# Put it between scan_in[0] and the first flip-flop of chain 0, with its
# shift enable on scan_en
set scan_in [[$block findBTerm "scan_in\[0\]"] getNet]
set link [odb::dbNet_create $block "[$spare getName]_chained"]
foreach iterm [$scan_in getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $link
  }
}
foreach {pin net} [list SCD $scan_in SCE [[$block findBTerm scan_en] getNet] Q $link] {
  set iterm [$spare findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
write_def $::env(SPARE_BAD_DEF)
puts "Wrote $::env(SPARE_BAD_DEF) with [$spare getName] at the head of chain 0"
