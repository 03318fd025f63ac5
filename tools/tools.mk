# Tool commands for every make file of the project

SIM   := poppy sim
SYNTH := gatesyn
PNR   := laypnr
EQUIV := eqcheck

# Four-state simulation, compiled and run at once; exits 1 on $error or a failed assertion
SIM_FLAGS := -DFUNCTIONAL --timescale 1ns/1ps
