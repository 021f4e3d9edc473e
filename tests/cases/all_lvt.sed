# Turn every RVT standard cell of a DEF into its LVT twin, the mix of release 1.1 but for the cells that the RTL places
/^COMPONENTS/,/^END COMPONENTS/s/\(_ASAP7_75t_\)R /\1L /
