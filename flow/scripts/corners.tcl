# slow and fast corners in one session, for clock tree and repair stages
# Timing views and sign-off load one corner a session instead.
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
suppress_message STA 1212

define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $libdir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $libdir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $libdir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $libdir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $libdir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
