source flow/kit.tcl
read_lef $tech_lef
set tech [ord::get_db_tech]
set chip [odb::dbChip_create [ord::get_db] $tech]
set block [odb::dbBlock_create $chip current_case]
set vdd [odb::dbNet_create $block VDD]
$vdd setSigType POWER
$vdd setSpecial
set swire [odb::dbSWire_create $vdd ROUTED]

# SHAPES
# A 0.44 um Metal1 rail along y = 10 um, a 4 um TopMetal1 strap along x = 50 um and one
# Via1 cut at (20, 10) um
odb::dbSBox_create $swire [$tech findLayer Metal1] 0 9780 100000 10220 FOLLOWPIN
odb::dbSBox_create $swire [$tech findLayer TopMetal1] 48000 0 52000 100000 STRIPE
odb::dbSBox_create $swire [$tech findVia Via1_XX] 20000 10000 STRIPE

write_db $::env(OUT)
