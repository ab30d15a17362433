# The ring node's core side without the reset term of reg_request: a
# request pulse that a core reset meets is kept through the reset
/^      core_ack     <= 1'b0;$/{n;s/^      reg_request  <= 1'b0;$/      ;/}
