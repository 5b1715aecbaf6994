# Layout picture of a level's final, routed layout

set platform $::env(FLOW_HOME)/platforms/asap7
set block $::env(PICTURE_BLOCK)
set out $::env(PICTURE_OUT)

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$lef.lef
}
if {$block eq "tmr_top"} {
  read_lef build/tmr_slice/views/tmr_slice.lef
}

# Draw the final database with the macros and placed cells; hide the wires of M3 and above, so the floorplan reads
set hidden {}
foreach layer {M3 M4 M5 M6 M7 M8 M9 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
read_def build/$block/final.def
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$hidden $out
