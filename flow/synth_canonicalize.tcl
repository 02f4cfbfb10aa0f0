# keep the encoding of every state register
# The rtl check of sign-off compares register by register, so a state register recoded to
# one-hot flops would not match its RTL bits.
setattr -set fsm_encoding {"none"} w:*
