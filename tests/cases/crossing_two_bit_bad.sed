# The open port closes in one step, changing both bits of the port state
s/state_next = CLOSING;/state_next = CLOSED;/
