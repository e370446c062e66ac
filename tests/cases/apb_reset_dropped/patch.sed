# Wait that outlives a dropped transfer, applied to a copy of rtl/apb_regs.sv

# drop the branch that ends the wait when the access phase ends without pready
/if (apb_wait && !access) begin/,/apb_wait <= 1'b0;/d
s/end else \(if (apb_wait && core_reset_seen) begin\)/\1/
