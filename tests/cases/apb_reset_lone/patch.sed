# Request toggle cleared by a lone APB reset, applied to a copy of rtl/apb_regs.sv

# clear the toggle whenever the APB side is in reset
s/if (joint_reset && apb_init) begin/if (apb_reset) begin/
