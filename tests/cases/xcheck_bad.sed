# ==============================================================================
# xcheck_bad.sed : one reset taken out of the RTL for the X check
# ==============================================================================

# source: rtl/oc_dispatch.sv
# expect: sfd_valid
# The reset branch no longer clears sfd_valid, so the register holds its
# power-up value through the reset.
/if (rst) begin/,/end else begin/{
  /sfd_valid <= 1'b0;/d
}
