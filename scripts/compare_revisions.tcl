# Floorplan match between the revisions

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set stage [setting STAGE 6_final]
set files [dict create \
  top_a [setting MATCH_TOP_A build/base/merrick_sau/$stage.odb] \
  top_b [setting MATCH_TOP_B build/final/merrick_sau/$stage.odb] \
  bank_a [setting MATCH_BANK_A build/base/sau_bank/$stage.odb] \
  bank_b [setting MATCH_BANK_B build/final/sau_bank/$stage.odb]]

set failures 0
set passes 0

proc check {condition text} {
  puts [format "%-5s %s" [expr {$condition ? "PASS" : "FAIL"}] $text]
  if {$condition} {
    incr ::passes
  } else {
    incr ::failures
  }
}

# Read each database into a database of its own
foreach key [dict keys $files] {
  set path [dict get $files $key]
  puts "$key: $path"
  if {![file exists $path]} {
    puts "FAIL  $path is missing"
    puts "REVISIONS FAIL"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set blocks($key) [[$db getChip] getBlock]
}

# Describe a box in microns
proc box_text {block box} {
  set dbu [$block getDbUnitsPerMicron]
  return [format "%.3f %.3f %.3f %.3f" \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# List the instances of one master with place and orientation
proc macro_places {block master_name} {
  set places {}
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    lassign [$inst getLocation] x y
    lappend places [list [$inst getName] \
      [format "%.3f %.3f %s %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [$inst getPlacementStatus]]]
  }
  return [lsort -index 0 $places]
}

# Compare outlines and macro places at one level
proc compare_level {level a b master_name count} {
  check [expr {[box_text $a [$a getDieArea]] eq [box_text $b [$b getDieArea]]}] \
    "$level die: [box_text $a [$a getDieArea]] and [box_text $b [$b getDieArea]]"
  check [expr {[box_text $a [$a getCoreArea]] eq [box_text $b [$b getCoreArea]]}] \
    "$level core: [box_text $a [$a getCoreArea]] and [box_text $b [$b getCoreArea]]"
  set places_a [macro_places $a $master_name]
  set places_b [macro_places $b $master_name]
  check [expr {[llength $places_a] == $count && [llength $places_b] == $count}] \
    "$level: $count $master_name in each revision ([llength $places_a] and [llength $places_b])"
  foreach entry_a $places_a {
    lassign $entry_a name place_a
    set place_b "missing"
    foreach entry_b $places_b {
      if {[lindex $entry_b 0] eq $name} {
        set place_b [lindex $entry_b 1]
      }
    }
    check [expr {$place_a eq $place_b}] "$level $name: $place_a and $place_b"
  }
}

compare_level merrick_sau $blocks(top_a) $blocks(top_b) sau_bank 4
compare_level sau_bank $blocks(bank_a) $blocks(bank_b) fakeregfile_128x64 2

puts "$passes passed, $failures failed"
if {$failures > 0} {
  puts "REVISIONS FAIL"
  exit 1
}
puts "REVISIONS PASS"
exit 0
