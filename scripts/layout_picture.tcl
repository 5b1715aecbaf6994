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

# Draw the final database with its wires; hide the M8 and M9 supply meshes, which cover the whole top
read_def build/$block/final.def
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Layers/M8 false} -display_option {Layers/M9 false} $out
