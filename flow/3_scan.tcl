# Scan flops: every DFFHQNx1 becomes an SDFHx1
# scan_replace fails on this kit, so the swap is done on the database. SDFHx1 has QN
# only, like DFFHQNx1, so the functional netlist keeps its polarity. SI stays open
# until the chains are stitched after global placement.
source flow/common.tcl

open_checkpoint $out/2_floorplan.odb SS
set block [ord::get_db_block]
set db [ord::get_db]

set flavour [lindex $flavours 0]
set scan_master [$db findMaster $scan_flop$flavour]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match $plain_flop* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# Stage checks
set plain_left [llength [get_cells -filter "ref_name =~ DFF*"]]
if {$plain_left > 0} {
  fail "$plain_left flops without a scan twin are left"
}
check_supplies
write_db $out/3_scan.odb
stage_summary scan "$swapped flops swapped to $scan_flop$flavour"
