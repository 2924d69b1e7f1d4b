# Clock gate cloning by location, ahead of the clock tree

# Split a list of {x y iterm} into groups of at most max_size, halving along the wider side
proc gates_split {sinks max_size} {
  set count [llength $sinks]
  if {$count <= $max_size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set parts [expr {($count + $max_size - 1) / $max_size}]
  set first [expr {($count * (($parts + 1) / 2)) / $parts}]
  return [concat [gates_split [lrange $sorted 0 [expr {$first - 1}]] $max_size] \
    [gates_split [lrange $sorted $first end] $max_size]]
}

# Give every clock gate whose output drives more than max_fanout pins a clone for each
# further group of nearby sinks, so that each gate drives its group directly.
# Every gate, clones too, takes the given master and sits at its group's centre.
proc gates_clone {max_fanout master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set clones 0
  foreach gate $gates {
    $gate swapMaster $master
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    set groups [gates_split $sinks $max_fanout]

    set index 0
    foreach group $groups {
      if {$index == 0} {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
        foreach pin {CLK ENA SE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_clone$index"]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      set xs [lmap sink $group {lindex $sink 0}]
      set ys [lmap sink $group {lindex $sink 1}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$master getWidth] / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock gates: [llength $gates] gates, $clones clones, at most $max_fanout sinks each"
}
