# Router setting for tops with hardened blocks. Its repair_design buffers nets
# that switching neighbours might disturb, wires over the lanes and banks
# among them, which no limit of the project asks for. At the top that put
# 31,036 buffers on 29,623 nets and overflowed the hub, so those cures are off.
# The setting is kept in the database, so later stages inherit it.
set_signoff_parts -noise_cures 0
