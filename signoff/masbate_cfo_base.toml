[files]
synth = "build/masbate_cfo/synth.v"
odb = "build/masbate_cfo/final.odb"
gds = "build/masbate_cfo/final.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/masbate_cfo.lef"
built = "build/masbate_cfo/views/masbate_cfo.lef"

[[rebuilt]]
committed = "views/masbate_cfo_*.lib"
built = "build/masbate_cfo/views/masbate_cfo_*.lib"
