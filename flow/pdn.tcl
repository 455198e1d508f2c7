# Power grid

# Connect the supplies
# The SRAMs' array supply VDDARRAY! joins VDD, as the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size the straps for the drop limit
# The limit is 3% of 1.2 V, 36 mV on each rail. Assume 0.4 W/mm2 in the
# densest logic, fifteen times the average of the logic at full load
# (54 mW over 2.07 mm2 in run r13), or 0.33 uA/um2.
# A Metal1 rail feeds two rows (7.56 um), so it carries 2.5 uA per um and
# has 0.31 ohm/um (0.135 ohm/sq at 0.44 um). Fed from via stacks a pitch P
# apart, its worst drop is J*r*P^2/8, and each stack (four cut layers at
# 20 ohm a cut and one TopVia1 at 4 ohm, five cuts wide) is about 17 ohm
# carrying J*P. With TopMetal1 straps of each net 100.8 um apart this is
# 1.0 mV on the rail and 4.3 mV in the stack, about 0.45% of the supply.
# The pitch stays at 100.8 um rather than the 200 um that the limit allows,
# so that the chip's TopMetal2 finds the block's pins often.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 100.8 -offset 25.2 -spacing 48.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Tie the TopMetal1 straps together on Metal5
# Metal5 runs along the rails, and pdngen places no stack whose
# intermediate layers meet a grid shape of either net. A Metal5 strap over
# a rail therefore removes that rail's stacks at every TopMetal1 strap, and
# the unconnected rails end pdngen with PDN-0179. Each strap sits between
# the two rails of a row instead, centred 1.68 um above the lower rail,
# which puts it on a Metal5 track 0.87 um clear of the stack pads, and it
# connects to TopMetal1 only.
# The straps carry current when the chip's TopMetal2 misses a TopMetal1
# strap. That strap's 100.8 um of the densest logic draws 33 uA per um of
# height, which the Metal5 straps of its net, one every 105.84 um (14 row
# pairs), bring in from both sides at 1.8 mA each. At 1.0 um this is
# 1.8 mA/um against the 2 mA/um limit, with 18 mV of drop over one pitch.
# A strap blocks three tracks, so the two nets take 6 of every 252 Metal5
# tracks over the logic, or 2.4%.
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -pitch 105.84 -offset 1.68 -spacing 51.92
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the SRAM supply pins with Metal5
# VDD! and VSS! run upright on Metal4 over the whole bank, but VDDARRAY!
# of a 64x64 bank spans only 18.9 um of its height, so the Metal5 straps
# stand 12 um apart. At 36 um they missed VDDARRAY! of flash banks F0 and
# F1 (PSM-0069 in the placement check). Each bank draws about 50 pJ a
# read (7 mW at 137.5 MHz), which the TopMetal1 straps above it carry
# with well under a millivolt of drop.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
    -grid_over_pg_pins -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 12.0 -offset 2.0 -spacing 4.4
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
