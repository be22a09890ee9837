# Kit simulation models of the memories and cells

# Set the models array to the kit's models and check that each exists
kit_models() {
  local kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
  local model
  models=(
    "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    "$kit/sky130_fd_sc_hd/verilog/primitives.v"
    "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  )
  for model in "${models[@]}"; do
    if [ ! -f "$model" ]; then
      echo "run.sh: missing $model"
      return 1
    fi
  done
}
