* DECAPx10_ASAP7_75t_R supply capacitance, TT 0.7 V 25 C, inputs none
.include /opt/pdk/asap7/models/ngspice/7nm_TT.pm
.include ../cells/DECAPx10_ASAP7_75t_R.sp
.temp 25

* nodes that only leakage holds keep the operating point from converging, so every node gets
* 1 GOhm to ground, which moves the capacitance by less than 0.01 %
.options tnom=25 rshunt=1e9

vdd supply 0 dc 0.7 ac 0.01
vsine vdd supply dc 0
xdut 0 vdd DECAPx10_ASAP7_75t_R

.control
op
let i_op = i(vdd)
echo RESULT i_op_a $&i_op

ac lin 1 1e+09 1e+09
let c_ac = -imag(i(vdd))/(2*pi*1e+09*0.01)
echo RESULT c_ac_f $&c_ac

* power-up from 0 V lets latches settle in a held state, then the same small sine in the time domain
alter @vdd[pwl] = [ 0 0 1e-10 0.7 ]
alter @vsine[sin] = [ 0 0.01 1e+09 2e-09 ]
tran 1e-12 5e-09 0 1e-12
meas tran i_settled avg i(vdd) from=1.8e-09 to=2e-09
let quadrature = i(vdd)*cos(2*pi*1e+09*(time - 2e-09))
meas tran q_second integ quadrature from=3e-09 to=4e-09
meas tran q_third integ quadrature from=4e-09 to=5e-09
let c_second = -2*q_second/(1e-09*0.01*2*pi*1e+09)
let c_third = -2*q_third/(1e-09*0.01*2*pi*1e+09)
echo RESULT i_settled_a $&i_settled
echo RESULT c_second_f $&c_second
echo RESULT c_third_f $&c_third
.endc
.end
