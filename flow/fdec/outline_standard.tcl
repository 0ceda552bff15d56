# Standard outline of fdec, release 1.1 on: the outline that the Statement of Work names. The spine's
# height of release 1.1 held the top's own cells at 55% once repair had grown them by about 8%, and its
# two macros; later releases keep it.
proc spine_height {core_width} {
  return 824.04
}

# pins where release 1.1 has them, so that an integrator changes nothing but the views
proc place_top_pins {} {
  source flow/fdec/pins.tcl
}

# spare groups on a 200 um grid
set spare_pitch 200.0

# a tie's loads in groups of eight, as release 1.3 split them
set tie_reach 0.0
