# The FCT mask of VC 9 reads the next state of VC 8, so that one input of
# rx_eep is left unread
s/(fct_low_next\[9\])/(fct_low_next[8])/
