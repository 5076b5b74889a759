# reserved obstructions
# The L-shaped die gives the database reserved obstructions over the notch,
# and the stock step that clears obstructions ahead of the final DEF stops
# on them (ODB-1111). They are skipped, and the others are destroyed.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy { obstruction } {
  if { ![$obstruction isSystemReserved] } {
    odb::dbObstruction_destroy_any $obstruction
  }
}
