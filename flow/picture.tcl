# layout picture from a DEF: openroad -no_init picture.tcl with QT_QPA_PLATFORM=offscreen
# env: PICTURE_LEFS (technology LEF first), PICTURE_DEF, PICTURE_PNG
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The display controls work only in the GUI's own window, whose save_image writes no file
# offscreen, so the grid is taken out of this session to let the cells show.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
  }
}

# about PICTURE_WIDTH pixels across, 1,600 unless given
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set pixels [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -resolution [expr {$width / double($pixels)}] $::env(PICTURE_PNG)
