# Implementation settings, read by every stage of the flow

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram7_256x256 fakeram7_64x256}
set flavours {L R SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set threads 8

proc cell_libraries {corner flavour} {
  global platform
  set vt [dict get {L LVT R RVT SL SLVT} $flavour]
  set files {}
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib.gz
  }
  lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  return $files
}

# Synthesis
set synth_flavours {L R}
set synth_dont_use [concat $dont_use {SDF* ICG*}]
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9

# Floorplan
set scan_tie_cell TIELOx1_ASAP7_75t_L
set scan_tie_group 16
# Outline frozen at RTL freeze, from 53% starting utilization at an aspect
# ratio of 5, in um
set core_size {104.652 523.260}
set die_margin 2.16
set site asap7sc7p5t
# Each macro with the units that use it: their own, and those shared with
# the other reference, which count half. The three ingests take their beats
# from the north pins, so they all count toward the northern store.
set macro_column {
  {*store_refa* fakeram7_256x256 {u_ingest_* *moments_a* *row_fetch_a*} {u_compare.g_lane*}}
  {*store_test* fakeram7_256x256 {u_control* *arbitration*} {}}
  {*store_refb* fakeram7_256x256 {*moments_b* *row_fetch_b*} {u_compare.g_lane*}}
  {*sum_store*  fakeram7_64x256  {*solver_a* *solver_b* *sum_store* u_result_fifo*} {}}
}
set macro_top_gap 2.16
set macro_gap 1.08
set macro_halo {2.16 1.08}
set macro_keepout 2.16
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layers {M5 M7}
set south_ports {m_res_*}

# Power grid
set grid_pins {M8 M9}

# Placement
set place_density 0.65
set timing_pass_slack_ps 200
set signal_layers M2-M7
# The global router takes the clock range only for clock nets above the
# leaves, the trunk and the local trees' inner nets. Nets that reach a
# register or a clock gate are routed as signals.
set clock_layers M6-M7
