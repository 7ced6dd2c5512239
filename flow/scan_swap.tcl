# ===========================================================================
# scan_swap.tcl   Plain flip-flops replaced by scan flip-flops
# ===========================================================================

# Every DFFHQNxN becomes the SDFHxN of the same threshold, which has the
# same QN output, so register values keep their polarity. A synchronous
# reset stays in the logic ahead of D. SE joins scan_en. Until the chains
# are stitched after global placement, SI takes the flop's own QN.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: port scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $plain -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan swap: $plain has no scan twin"
  }

  # The new cell takes the old one's nets and then its name.
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}.swap"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$scan findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
  incr swapped
}

# Any other flip-flop would leave a chain gap.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    error "scan swap: [$inst getName] is a $master, which has no scan twin"
  }
}
puts "Scan swap: $swapped flip-flops replaced by scan flip-flops."
