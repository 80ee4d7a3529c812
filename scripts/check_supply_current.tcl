# Supply straps against the technology LEF's DC current limits

proc fail {message} {
  puts "SUPPLY CURRENT FAIL: $message"
  exit 1
}

foreach name {DB TECH_LEF SUPPLY_CURRENTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {DB TECH_LEF} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) cannot be read"
  }
}
if {[llength $::env(SUPPLY_CURRENTS)] % 2 != 0 || [llength $::env(SUPPLY_CURRENTS)] == 0} {
  fail "SUPPLY_CURRENTS must hold NET AMPERES pairs: $::env(SUPPLY_CURRENTS)"
}

# DC limits from the technology LEF
set layer_name ""
set limit_ma [dict create]
set line_number 0
set lef [open $::env(TECH_LEF)]
while {[gets $lef line] >= 0} {
  incr line_number
  regsub {#.*$} $line "" line
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0} continue
  set keyword [lindex $words 0]
  if {$layer_name eq ""} {
    if {$keyword eq "LAYER" && [llength $words] == 2} {
      set layer_name [lindex $words 1]
    }
    continue
  }
  if {$keyword eq "END" && [lindex $words 1] eq $layer_name} {
    set layer_name ""
  } elseif {$keyword eq "DCCURRENTDENSITY"} {
    if {[llength $words] != 4 || [lindex $words 1] ne "AVERAGE" || [lindex $words 3] ne ";"
        || ![string is double -strict [lindex $words 2]]} {
      fail "$::env(TECH_LEF):$line_number: DCCURRENTDENSITY in a form this script does not read: [string trim $line]"
    }
    dict set limit_ma $layer_name [lindex $words 2]
  }
}
close $lef
if {[dict size $limit_ma] == 0} {
  fail "no DCCURRENTDENSITY in $::env(TECH_LEF)"
}

# A database, or a DEF over the technology LEF and the LEFs in LEFS
if {[file extension $::env(DB)] eq ".def"} {
  read_lef $::env(TECH_LEF)
  if {[info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) {
      read_lef $lef
    }
  }
  read_def $::env(DB)
} else {
  read_db $::env(DB)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(DB) holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Pin shapes of an instance's terminal, in block coordinates
proc pin_boxes {inst_name term_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  set mterm [[$inst getMaster] findMTerm $term_name]
  if {$mterm eq "NULL"} {
    fail "$inst_name has no pin $term_name"
  }
  # Master coordinates to the placed box, by orientation
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set corners {}
      foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
        switch $orient {
          R0 { lappend corners $x $y }
          R90 { lappend corners [expr {$height - $y}] $x }
          R180 { lappend corners [expr {$width - $x}] [expr {$height - $y}] }
          R270 { lappend corners $y [expr {$width - $x}] }
          MY { lappend corners [expr {$width - $x}] $y }
          MX { lappend corners $x [expr {$height - $y}] }
          MXR90 { lappend corners $y $x }
          MYR90 { lappend corners [expr {$height - $y}] [expr {$width - $x}] }
          default { fail "$inst_name has an orientation this script does not read: $orient" }
        }
      }
      lassign $corners ax ay bx by
      lappend boxes [list [[$shape getTechLayer] getName] [expr {$x0 + min($ax, $bx)}] [expr {$y0 + min($ay, $by)}] \
                       [expr {$x0 + max($ax, $bx)}] [expr {$y0 + max($ay, $by)}]]
    }
  }
  return $boxes
}

proc touches {layer x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box box_layer bx0 by0 bx1 by1
    if {$box_layer eq $layer && $x0 <= $bx1 && $bx0 <= $x1 && $y0 <= $by1 && $by0 <= $y1} {
      return 1
    }
  }
  return 0
}

proc layer_limit {layer} {
  if {![dict exists $::limit_ma $layer]} {
    fail "layer $layer has no DCCURRENTDENSITY in $::env(TECH_LEF)"
  }
  return [dict get $::limit_ma $layer]
}

# Every special wire and via of a net is held to the net's whole current. We take no credit
# for sharing between parallel straps or via arrays, which only an IR analysis can give,
# and a wire's width is the smaller side of its rectangle. NET:INSTANCE in SUPPLY_CURRENTS
# keeps only the wires and vias that touch that instance's pins of the net's name.
puts [format "%-6s %-10s %-28s %10s %12s %12s %8s" net layer shape size_um current_ma limit_ma margin]
set worst_margin ""
set worst_item ""
set failures 0

foreach {net_spec amperes} $::env(SUPPLY_CURRENTS) {
  if {![string is double -strict $amperes] || $amperes <= 0} {
    fail "current of $net_spec is not a positive number: $amperes"
  }
  set current_ma [expr {1000.0 * $amperes}]
  lassign [split $net_spec :] net_name inst_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name in $::env(DB)"
  }
  set filter {}
  if {$inst_name ne ""} {
    set filter [pin_boxes $inst_name $net_name]
  }

  set checked 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        # Cuts of the via, each layer on its own
        set cuts [dict create]
        set touched [expr {$inst_name eq ""}]
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          set name [$layer getName]
          if {!$touched && [touches $name [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
                              [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}] $filter]} {
            set touched 1
          }
          if {[$layer getType] ne "CUT"} continue
          set area [expr {[$via_box getDX] * [$via_box getDY] / ($dbu * $dbu)}]
          dict lappend cuts $name $area
        }
        if {!$touched} continue
        # A cut limit is read both per square micron of cut and per cut, and the smaller applies
        dict for {name areas} $cuts {
          set limit [layer_limit $name]
          set by_area 0.0
          foreach area $areas {
            set by_area [expr {$by_area + $limit * $area}]
          }
          set by_count [expr {$limit * [llength $areas]}]
          set allowed [expr {min($by_area, $by_count)}]
          set margin [expr {$allowed / $current_ma}]
          set where [format "via at %.2f %.2f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
          puts [format "%-6s %-10s %-28s %10s %12.1f %12.2f %8.2f" $net_name $name $where \
                  "[llength $areas] cuts" $current_ma $allowed $margin]
          if {$worst_margin eq "" || $margin < $worst_margin} {
            set worst_margin $margin
            set worst_item "$net_name $name $where"
          }
          if {$margin < 1.0} {
            incr failures
          }
          incr checked
        }
      } else {
        set layer [$box getTechLayer]
        set name [$layer getName]
        if {$inst_name ne "" && ![touches $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $filter]} continue
        set width [expr {min([$box getDX], [$box getDY]) / $dbu}]
        set length [expr {max([$box getDX], [$box getDY]) / $dbu}]
        set allowed [expr {[layer_limit $name] * $width}]
        set margin [expr {$allowed / $current_ma}]
        set where [format "wire at %.2f %.2f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
        puts [format "%-6s %-10s %-28s %10s %12.1f %12.2f %8.2f" $net_name $name $where \
                [format "%.2fx%.2f" $width $length] $current_ma $allowed $margin]
        if {$worst_margin eq "" || $margin < $worst_margin} {
          set worst_margin $margin
          set worst_item "$net_name $name $where"
        }
        if {$margin < 1.0} {
          incr failures
        }
        incr checked
      }
    }
  }
  if {$checked == 0} {
    fail "no special wire or via of $net_spec in $::env(DB)"
  }
}

if {$failures > 0} {
  fail "$failures wires or vias over their DC limit, worst [format %.2f $worst_margin] at $worst_item"
}
puts "SUPPLY CURRENT PASS: worst margin [format %.2f $worst_margin] at $worst_item"
