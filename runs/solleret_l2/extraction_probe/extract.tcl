# Extraction probe, step 1: extract a routed layout with the kit's RC rules, with or without the
# kit's via resistances (the platform's setRC.tcl gives them in kohm; the tech LEF has none).
# Runs in openroad or laypnr. Environment: PROBE_ODB (layout), PROBE_VIA_R (1 or 0), PROBE_OUT (SPEF).
read_db $env(PROBE_ODB)
if {$env(PROBE_VIA_R)} {
  foreach {layer kohms} {V1 1.72e-2 V2 1.72e-2 V3 1.72e-2 V4 1.18e-2 V5 1.18e-2 V6 8.2e-3 V7 8.2e-3 V8 6.3e-3 V9 6.3e-3} {
    # The database holds a cut layer's resistance in ohms.
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000}]
  }
}
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $env(PROBE_OUT)
