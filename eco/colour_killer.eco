# Colour killer of release 1.1
#
# In each lane the east register m_tdata takes the beat at its D pins. On a
# video beat (bit 31 low) without burst lock (bit 24 low) its C bits 21 to 11
# take 0: kill = nor(D of bit 31, D of bit 24), and each C register's D pin
# takes its release 1.0 D net and not kill.

lanes u_lane0.u_output g_lane1.u_lane1.u_output

kill nor m_tdata[31] m_tdata[24]

clear kill m_tdata[11] m_tdata[12] m_tdata[13] m_tdata[14] m_tdata[15] m_tdata[16] m_tdata[17] m_tdata[18] m_tdata[19] m_tdata[20] m_tdata[21]
