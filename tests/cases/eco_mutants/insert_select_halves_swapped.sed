# rtl/barito_link_translate.v
s/      insert_select <= {read_sram & read_half, read_sram & ~read_half, ~read_sram & read_half, ~read_sram & ~read_half};/      insert_select <= {read_sram \& ~read_half, read_sram \& read_half, ~read_sram \& read_half, ~read_sram \& ~read_half};/
