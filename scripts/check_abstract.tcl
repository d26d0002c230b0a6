# ============================================================================
# check_abstract.tcl : block abstract against the routed block's ports
# ============================================================================

set failures 0

proc fail {message} {
  puts "check_abstract: FAIL, $message"
  incr ::failures
}

foreach name {TECH_LEF ABSTRACT_LEF PORT_LIST} {
  if {![file readable $::env($name)]} {
    puts "check_abstract: FAIL, $name $::env($name) is missing"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)
set master [[ord::get_db] findMaster penobscot_sqm]
if {$master eq "NULL"} {
  puts "check_abstract: FAIL, the abstract has no macro penobscot_sqm"
  exit 1
}

# ----------------------------------------------------------------------------
# Ports of the routed block
# ----------------------------------------------------------------------------

set expected {}
set file [open $::env(PORT_LIST)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {[lindex $line 0] eq "die"} {
    lassign $line - die_width die_height
    continue
  }
  lassign $line name direction use
  dict set expected $name [list $direction $use]
}
close $file

# ----------------------------------------------------------------------------
# Pins of the abstract
# ----------------------------------------------------------------------------

set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
if {abs($width - $die_width) > 0.005 || abs($height - $die_height) > 0.005} {
  fail "the abstract is $width x $height um and the die $die_width x $die_height um"
}

set found {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set pin [list [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]]
  dict set found $name $pin
  if {![dict exists $expected $name]} {
    fail "the abstract has a pin $name that the block lacks"
  } elseif {[dict get $expected $name] ne $pin} {
    fail "pin $name is $pin in the abstract and [dict get $expected $name] in the block"
  }
  if {![llength [$mterm getMPins]]} {
    fail "pin $name has no shape"
  }
}
dict for {name pin} $expected {
  if {![dict exists $found $name]} {
    fail "port $name is not in the abstract"
  }
}

if {$failures} {
  puts "check_abstract: FAIL, $failures findings"
  exit 1
}
puts "check_abstract: PASS, [dict size $found] pins on $width x $height um"
