# usage: PICTURE_ODB=block.odb PICTURE_PNG=out.png openroad -exit flow/layout_picture.tcl
foreach name {PICTURE_ODB PICTURE_PNG} {
  if { ![info exists ::env($name)] } {
    puts "usage: PICTURE_ODB=block.odb PICTURE_PNG=out.png openroad -exit flow/layout_picture.tcl"
    exit 1
  }
}
read_db $::env(PICTURE_ODB)

# save_image needs the gui's painter, which runs offscreen here
set picture_script [file join [file dirname [file normalize [info script]]] layout_picture_view.tcl]
gui::show "source $picture_script" false
if { ![file exists $::env(PICTURE_PNG)] } {
  puts "layout_picture: no image written"
  exit 1
}
