# Slow-corner libraries, constraints and wire parasitics

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)

# Parasitic estimates
# Signals use M2 to M7, with M1 left to the cell pins. The platform gives M8
# and M9 no resistance, which stops any drop analysis, so they get the
# extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7

# Cells the repairs may use
# Flops keep their size here. Resizing one invalidates the parasitics of
# scan_en, whose Steiner tree over some 14,000 pins is then rebuilt each time,
# and the placer's repair did not finish in half an hour.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDF* DFF*}
