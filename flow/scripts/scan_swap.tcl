# SCAN FLOPS
# Every flop outside the synchronizers becomes its scan twin. The chains are
# stitched after placement; until then each scan input takes the flop's own D,
# so the netlist keeps its function whatever scan_en does.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  utl::error FLW 821 "scan: no scan_en port"
}
set scan_enable [$scan_enable getNet]

proc in_plain_module {inst} {
  set module [$inst getModule]
  while {$module ne "NULL"} {
    foreach name $::env(SCAN_PLAIN_MODULES) {
      if {[$module getName] eq $name || [string match "$name\$*" [$module getName]]} {
        return 1
      }
    }
    set parent [$module getModInst]
    if {$parent eq "NULL"} {
      break
    }
    set module [$parent getParent]
  }
  return 0
}

set swapped 0
set plain 0
set unscannable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|ASYNC_DFF|SDF|DHL|DLL)} [$master getName]]} continue
  if {[in_plain_module $inst]} {
    incr plain
    continue
  }
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    lappend unscannable "[$inst getName] ([$master getName])"
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  dict set nets SE $scan_enable
  dict set nets SI [dict get $nets D]

  # The twin has more pins, so the flop is created again under its own name.
  set name [$inst getName]
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name 0 $module]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}

if {[llength $unscannable]} {
  utl::error FLW 823 "scan: [llength $unscannable] flops have no scan twin: [lrange $unscannable 0 9]"
}
utl::info FLW 824 "scan: $swapped flops swapped to scan twins, $plain synchronizer flops left plain"
