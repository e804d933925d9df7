# Supply pads drive nothing, and the pads of inputs that the logic does not read
# yet (scan_en) drive nothing either; both would be swept away.
setattr -set keep 1 t:sg13g2_IOPad*

# State registers keep their RTL encoding, so that the netlist can be proved
# against the RTL register by register.
setattr -set fsm_encoding {"none"} w:*

# Register arrays become flip-flops here, one register per word, before
# synthesis can pull the register behind an array read into the read port (the
# scan update queue into eng_addr). That merge moves the register in front of
# the read multiplexer, where it no longer matches the RTL, and with keep set
# it leaves the read undriven. Widened ports would also fold the words of an
# array written word by word (read_bank_q) into one register.
memory -nordff -nowiden

# Registers are kept as written. Without this, opt_merge folds flip-flops that
# always hold the same value into one (a Gray MSB into its pointer, sa_en into
# s5_en), and the proof against the RTL then loses every register that such a
# pair feeds. The slang frontend gives each local variable of a function called
# in a clocked block a flip-flop that nothing reads (slot_diff.a), one per call
# on the same net. Those are swept first, because once kept they become a net
# with several drivers.
opt_clean
setattr -set keep 1 t:\$dff t:\$dffe t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$sdff t:\$sdffe t:\$sdffce
