# ==============================================================================
# picture.tcl    Picture of a placed or routed layout
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# save_image only warns when it cannot write, so an old picture is removed
# first and the new one is looked for at the end.
file delete -force $::env(PICTURE_FILE)

# Highlights and labels exist only in the GUI, so the picture is drawn by a
# script that the GUI runs before it closes.
gui::show {
  set block [ord::get_db_block]
  set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
  set font  [expr {$width / 48}]

  # Supplies and instance names off
  gui::set_display_controls "Nets/Power"            visible false
  gui::set_display_controls "Nets/Ground"           visible false
  gui::set_display_controls "Misc/Instances/Names"  visible false

  # Signal routing is shown faintly on Metal5 alone, because the lower layers
  # fill the whole core at this scale.
  foreach layer {Metal1 Metal2 Metal3 Metal4 TopMetal1 TopMetal2} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Layers/Metal5" color "#80808030"

  # The GUI skips cells smaller than about a pixel, so the logic cells are
  # highlighted to show the placed area. Fill and decap cells are left out.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      gui::highlight_inst [$inst getName] 5
    }
  }

  # Only the clock trunk, which the tree builder routes with a wider rule, is
  # drawn, because the leaf nets would cover the core. Highlight groups are
  # drawn in order, so the trunk goes into a later group than the cells.
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      gui::highlight_net [$net getName] 7
    }
  }

  # Macro labels from the instance names, without the wrapper's macro level,
  # the derivative's block level (u_bev) and generic or repeated words
  # (u_remap.g_macro[1].u_sram.u_macro gives "remap 1"). A character of the label font is about 0.75 of the font
  # size wide, and a label wider than its macro loses the unit's name.
  set microns         [$block getDbUnitsPerMicron]
  set units_per_pixel [expr {[[$block getDieArea] dx] / double($width)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set words {}
    foreach level [lrange [split [string map {\\ {}} [$inst getName]] .] 0 end-1] {
      if {![regexp {^(?:[gu]_)?([a-z_]+)(?:\[(\d+)\])?$} $level -> word index]} {
        continue
      }
      set word [string map {_ " "} $word]
      if {$word ni {macro sram bev} && $word ni $words} {
        lappend words $word
      }
      if {$index ne {}} {
        lappend words $index
      }
    }
    set box [$inst getBBox]
    if {[string length [join $words]] * 0.75 * $font * $units_per_pixel > [$box getDX]} {
      set words [lrange $words 1 end]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    add_label -position [list $x $y] -anchor center -color white -size $font [join $words]
  }

  save_image -width $width $::env(PICTURE_FILE)
} false

if {![file exists $::env(PICTURE_FILE)]} {
  error "no picture written to $::env(PICTURE_FILE)"
}
