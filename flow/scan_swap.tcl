set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]

# scan enable net of the port
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# plain flip-flops
set plain {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}

# each one is replaced under its own name, with its nets on the same pins
foreach inst $plain {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }

  # until the chains are stitched each flip-flop shifts its own output back in
  set output [[$scan findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_hold]
    [$scan findITerm Q] connect $output
  }
  [$scan findITerm SCD] connect $output
  [$scan findITerm SCE] connect $scan_enable
}

puts "scan swap: [llength $plain] flip-flops now [$scan_master getName]"
