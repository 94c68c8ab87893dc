# Registers of the patched RTL that a spare flop carries, under the spare's name.
register	spare
u_core.u_ingest.position_misframed	spare_07_flop0
