gatun_sar_unreset.sv
