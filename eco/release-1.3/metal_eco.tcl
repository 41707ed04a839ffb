# Metal-only ECO settings

# The frozen layout that the change goes onto, and its parasitics
set eco_base_db $::env(ECO_BASE_DB)
set eco_base_spef $::env(ECO_BASE_SPEF)

# Registers that the change starts from, by name in the netlist. Bank b
# replaces the %d.
set eco_write_register {u_apb.u_csr_handshake.req_data[5]$_DFFE_PP_}
set eco_counter_pattern {^u_csr\.g_counter\[[0-9]\]\.count_(low|high)\[}
set eco_low_bit {u_csr.g_counter[%d].count_low[0]$_DFFE_PP_}
set eco_seen_register {u_csr.conflict_seen[%d]$_DFF_P_}
set eco_banks 4

# Spare gates of the two slots of a group that can build a bank's new
# low bit, in the order that the ECO stage connects them
set eco_first_slot {nor4xp25 nor2xp33 invx1}
set eco_second_slot {aoi22xp5 invx4 nand4xp25 oai22xp5}

# A slot is used only where the way from the old low bit's gate to it and
# on to the register is this short, in um
set eco_spare_reach 30.0

# Rounds of detailed routing after the first, each after the wires of the
# nets in violation are taken off
set metal_eco_route_retries 2
