# Extraction with a resistance for each cut layer. The technology LEF gives
# the cuts none, and the kit's rule file takes them from there, so a net's
# vias added nothing and the flow's slack read better than sign-off's, which
# sets them. The values are the platform's own (setRC.tcl, in ohms), with
# V9 as V8.
proc extract_with_cuts {spef} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
