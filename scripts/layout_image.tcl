# Layout picture of a DEF for the README

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# About 4 um a pixel
save_image -resolution 4.0 $::env(PNG_FILE)
