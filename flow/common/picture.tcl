# Picture of a placed or routed layout: BUILD_DIR=... STAGE=2_place|final
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $build_dir/$stage.def
# The routed picture at 0.25 um a pixel, small enough to pass around
lassign [dict get {2_place {place 0.1} final {final 0.25}} $stage] name resolution
save_image -resolution $resolution $build_dir/reports/$name.png
