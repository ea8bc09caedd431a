# The AHB slave's transfer state keeps no reset value.
s/^\( *\)state <= IDLE;/\1;/
