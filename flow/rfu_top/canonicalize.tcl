# Partition instances without parameters. Slang hands each black box all of
# its module's parameters, which the timer's Verilog reader cannot take. The
# top instantiates both partitions with their defaults, which are what
# the partitions are built with.
foreach partition $::env(SYNTH_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$partition]
  foreach {match name} [regexp -all -inline {\n\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$partition
  }
}
