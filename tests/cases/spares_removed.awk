# -----------------------------------------------------------------------------
# spares_removed.awk
# Placed DEF with one spare group removed and one input untied
# -----------------------------------------------------------------------------

# Group spare_4_3 leaves a region with room empty, and one NAND input of
# spare_2_2 comes off its tie net.
/^COMPONENTS / { section = "components" }
/^END COMPONENTS/ { section = "" }
section == "components" && $2 ~ /^spare_4_3_/ { next }
/^NETS / { section = "nets" }
/^END NETS/ { section = "" }
section == "nets" {
  gsub(/ \( spare_4_3_[a-z]+_[0-9]+ [A-Z0-9]+ \)/, "")
  gsub(/ \( spare_2_2_nand_0 A \)/, "")
}
{ print }
