# Spliced layout into a database for the final stage

foreach lef $::env(ECO_LOAD_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_LOAD_DEF)
write_db $::env(ECO_LOAD_ODB)
