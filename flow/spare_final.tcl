set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FIX_OUT)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
read_def $out/spliced.def

write_db $out/bop_engine.odb
write_def $out/bop_engine.def
write_verilog $out/bop_engine.v
