# The derivative's design names the 2 KB macro's wrapper and loses the qualifier run
s#"rtl/trg_sram_256x32.sv"#"rtl/trg_sram_512x32.sv"#
/"+test=qualifier",/d
