# ---------------------------------------------------------------------------
# pdn.tcl   Power grid of the top, M1 rails to the M9 bump mesh
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard cell grid and mesh
# ---------------------------------------------------------------------------
# Only M1, M2, M5, M8 and M9 carry power, so that M6 and M7 stay free for the
# signals over the shards. M5 reaches M8 through stacked vias.
# The M9 straps are the top's supply pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps 5.4 um apart, so that no cell of a 10.8 um channel stands more
# than about 2.7 um of rail from its strap. At 10.8 um the M1 and M2 rails
# (about 28 ohm/um together) cost a clock buffer at a channel's far side
# 3.7 mV of its 13.1 mV (runs/17). The offset puts the pairs at x = 5.9 +
# 5.4 k um: two pairs in the channel between the second and third columns
# (243.5 and 248.9 um, clear of the 1.08 um halos at 241.92 and 250.78 um),
# one in each strip beside the shards (5.9 and 486.5 um) and one near the
# middle of the two narrower channels (124.7 and 367.7 um). At offset 2.0
# the pairs at 241.76 and 252.56 um fell into the halos and that channel
# kept one pair, 4.7 um from the clock buffers at its west side, where
# run 18 read its worst VSS drop; the east strip had none.
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 3.74
# The M8 pitch is a thirty-second of the shard rows' 129.33 um pitch, so
# that VDD and VSS straps run in each channel between the shard rows. On
# the 12.5 um mesh, pdngen had to repair those channels and failed to
# (PDN-0179). M8 carries the mesh's east-west current, and at 8.083 um the
# M5 straps in the channel between the second and third columns already
# stood 9.3 mV down (runs/17), so the pitch is halved.
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 0.42  -pitch 4.0415 -offset 4.156
# Sign-off draws each shard's current at the middle of its M6 pins. A 3.95 um
# pitch doubles the stacks into those pins, which took the worst drop on
# run 12's floorplan from 14.7 to 9.1 mV (VSS 9.7 mV). M7 held 3% of its
# capacity in run 12's global route, so the extra stacks cost little routing.
add_pdn_stripe -grid top -layer M9 -width 0.95  -spacing 1.025 -pitch 3.95  -offset 3.6

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The deck wants V6 cuts 45 nm apart, and an M6 pad at most 640 nm tall.
# Six rows at 78 nm give a 444 nm pad across the 1.6 um M8 strap.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
# The deck wants V8 cuts 57 nm apart, wider than pdngen's via arrays.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Shards
# ---------------------------------------------------------------------------
# Each shard's M6 supply pins meet the M9 mesh by stacked vias. The deck
# wants V8 cuts 57 nm apart and an M7 pad at most 640 nm wide, so each
# stack holds four columns at 114 nm (a 630 nm M7 pad).
# Below and above a shard the halo is kept under the rows' 1.08 um, since
# a rail on the halo's edge got no via and fed its row from the channels
# (67 mV on VSS). Beside it the halo stays at 1.08 um: at 0.9 um a strap
# moved to the channel's edge and fed its VDD rails from one end (47 mV).
define_pdn_grid -macro -cells hubnerite_shard -name shard -voltage_domains CORE \
    -halo {1.08 0.9 1.08 0.9}
add_pdn_connect -grid shard -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 4
