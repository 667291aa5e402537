read_db build/flow/results/asap7/rpt_tracker/base/3_place.odb
write_def build/flow/3_place.def
