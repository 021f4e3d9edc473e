# Label a copy of the typical timing view as the slow one, a bad input for the Liberty readback
s/^library (hfg_typical)/library (hfg_slow)/
s/^\( *nom_temperature :\) 25\.0;/\1 100.0;/
s/^\( *nom_voltage :\) 0\.70;/\1 0.63;/
s/^\( *voltage_map("VDD",\) 0\.70);/\1 0.63);/
