# Spare cluster removal

set source $::env(BAD_IN)
set target $::env(BAD_OUT)
set cluster $::env(BAD_CLUSTER)
puts "bad database: cluster $cluster removed, $source to $target"
if {![file exists $source]} {
  puts "ERROR $source is missing"
  exit 1
}
read_db $source
set block [ord::get_db_block]

# Collect the cluster's cells
set cells {}
foreach inst [$block getInsts] {
  if {[string match spare_${cluster}_* [$inst getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  puts "ERROR no cell of cluster $cluster in $source"
  exit 1
}

# Close the scan chain around each spare flop
# The loads of its QN move to the net on its SI, so the chain skips the flop.
foreach inst $cells {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  set before [$si getNet]
  set after [[$inst findITerm QN] getNet]
  if {$after eq "NULL"} continue
  if {$before eq "NULL"} {
    puts "ERROR [$inst getName] drives a chain but its SI is open"
    exit 1
  }
  foreach iterm [$after getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $before
  }
  foreach term [$after getBTerms] {
    $term disconnect
    $term connect $before
  }
  puts "chain closed around [$inst getName]"
}

# Delete the cells, then the nets left with nothing on them
# The spare plan marks gates, ties and the tie net dont_touch, which blocks deleting them.
set nets {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[string match spare_${cluster}_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst $cells {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
set deleted 0
foreach net $nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr deleted
  }
}
puts "[llength $cells] cells and $deleted nets of cluster $cluster deleted"

file mkdir [file dirname $target]
write_db $target
puts "written $target"
exit 0
