// scan enable for unit benches that connect their unit by .*, held low
logic scan_en = 1'b0;
