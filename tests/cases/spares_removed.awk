# -----------------------------------------------------------------------------
# spares_removed.awk
# Placed DEF with a spare group removed, an input untied, a flop ungated
# -----------------------------------------------------------------------------

# Group spare_4_3 leaves a region with room empty, one NAND input of
# spare_2_2 comes off its tie net, and the flop of spare_5_3 moves from its
# gated clock onto the clock port's net.
/^COMPONENTS / { section = "components" }
/^END COMPONENTS/ { section = "" }
section == "components" && $2 ~ /^spare_4_3_/ { next }
/^NETS / { section = "nets" }
/^END NETS/ { section = "" }
section == "nets" {
  gsub(/ \( spare_4_3_[a-z]+_[0-9]+ [A-Z0-9]+ \)/, "")
  gsub(/ \( spare_2_2_nand_0 A \)/, "")
  gsub(/ \( spare_5_3_flop_0 CLK \)/, "")
  sub(/^ *- clk \( PIN clk \)/, "& ( spare_5_3_flop_0 CLK )")
}
{ print }
