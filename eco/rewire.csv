instance,pin,net,function
_56620_,C,eco_read_12,STATUS bit 12 read term
_56590_,C,eco_read_13,STATUS bit 13 read term
_56564_,B,eco_read_14,STATUS bit 14 read term
_56548_,C,eco_read_15,STATUS bit 15 read term
_56883_,C,eco_read_4,ID bit 4 read term
