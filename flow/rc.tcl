# Resistance and capacitance for estimates and extraction: the platform's figures, with the cut
# resistances of the technology LEF kept. The platform's script sets Via1 to Via4 to 2 ohm a cut where
# the LEF gives 2.2 to 22 ohm a cut, which sign-off's extraction uses; with the platform's figure
# the flow's nets came out 1.5 to 4 times less resistive than sign-off's (run 11).
set cut_resistance [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    dict set cut_resistance [$layer getName] [$layer getResistance]
  }
}
source $platform_dir/setRC.tcl
dict for {name resistance} $cut_resistance {
  [[ord::get_db_tech] findLayer $name] setResistance $resistance
}
