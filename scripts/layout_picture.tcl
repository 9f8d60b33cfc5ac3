# ============================================================================
# layout_picture.tcl : PNG of a placed or routed DEF
# ============================================================================

# Writes the picture that the README and doc/ show of each level. Run in
# openroad with QT_QPA_PLATFORM=offscreen:
#   PICTURE_DEF=... PICTURE_LEFS="..." PICTURE_PNG=... openroad -exit scripts/layout_picture.tcl

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_DFFHQNV2X.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_32x46.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}

read_def $::env(PICTURE_DEF)

# Cells and macros without wires, so the placement shows
set block [ord::get_db_block]
set die [$block getDieArea]
set width_um [expr {[$die dx] / double([$block getDefUnits])}]
set resolution [expr {max(0.2, $width_um / 900.0)}]

save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(PICTURE_PNG)
