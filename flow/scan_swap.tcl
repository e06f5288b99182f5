# Every DFFHQN becomes the SDFH of the same drive and Vt. SE takes scan_en,
# its net for good, and SI takes scan_en as well until the chains are
# stitched after global placement. With SE low the flop loads D as before.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set flop [$inst getMaster]
  if {![regsub {^DFFHQN(x[0-9])} [$flop getName] {SDFH\1} scan_name]} {
    continue
  }
  set name [$inst getName]
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
puts "scan swap: $swapped flops"
