# Generated from the ECO layout of release 2.2 by make grade-eco-handoff, and copied into handoff-2.2/ by make grade-eco-handoff-views
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dismon
  FOREIGN dismon 0 0 ;
  CLASS BLOCK ;
  SIZE 221.022 BY 139.32 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.496 0 122.52 0.084 ;
    END
  END clk
  PIN m_axis_disp_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 51.84 221.022 51.864 ;
    END
  END m_axis_disp_tdata[0]
  PIN m_axis_disp_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 49.728 221.022 49.752 ;
    END
  END m_axis_disp_tdata[10]
  PIN m_axis_disp_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 49.824 221.022 49.848 ;
    END
  END m_axis_disp_tdata[11]
  PIN m_axis_disp_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 49.632 221.022 49.656 ;
    END
  END m_axis_disp_tdata[12]
  PIN m_axis_disp_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 49.536 221.022 49.56 ;
    END
  END m_axis_disp_tdata[13]
  PIN m_axis_disp_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 50.496 221.022 50.52 ;
    END
  END m_axis_disp_tdata[14]
  PIN m_axis_disp_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 50.4 221.022 50.424 ;
    END
  END m_axis_disp_tdata[15]
  PIN m_axis_disp_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 51.552 221.022 51.576 ;
    END
  END m_axis_disp_tdata[1]
  PIN m_axis_disp_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 51.456 221.022 51.48 ;
    END
  END m_axis_disp_tdata[2]
  PIN m_axis_disp_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 51.744 221.022 51.768 ;
    END
  END m_axis_disp_tdata[3]
  PIN m_axis_disp_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 52.416 221.022 52.44 ;
    END
  END m_axis_disp_tdata[4]
  PIN m_axis_disp_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 52.32 221.022 52.344 ;
    END
  END m_axis_disp_tdata[5]
  PIN m_axis_disp_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 51.36 221.022 51.384 ;
    END
  END m_axis_disp_tdata[6]
  PIN m_axis_disp_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 52.224 221.022 52.248 ;
    END
  END m_axis_disp_tdata[7]
  PIN m_axis_disp_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 52.512 221.022 52.536 ;
    END
  END m_axis_disp_tdata[8]
  PIN m_axis_disp_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 50.592 221.022 50.616 ;
    END
  END m_axis_disp_tdata[9]
  PIN m_axis_disp_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 50.304 221.022 50.328 ;
    END
  END m_axis_disp_tlast
  PIN m_axis_disp_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 52.8 221.022 52.824 ;
    END
  END m_axis_disp_tready
  PIN m_axis_disp_tuser
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 49.44 221.022 49.464 ;
    END
  END m_axis_disp_tuser
  PIN m_axis_disp_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 52.704 221.022 52.728 ;
    END
  END m_axis_disp_tvalid
  PIN m_axis_rpt_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 48.48 221.022 48.504 ;
    END
  END m_axis_rpt_tdata[0]
  PIN m_axis_rpt_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 48.576 221.022 48.6 ;
    END
  END m_axis_rpt_tdata[10]
  PIN m_axis_rpt_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 50.208 221.022 50.232 ;
    END
  END m_axis_rpt_tdata[11]
  PIN m_axis_rpt_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 50.112 221.022 50.136 ;
    END
  END m_axis_rpt_tdata[12]
  PIN m_axis_rpt_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 49.344 221.022 49.368 ;
    END
  END m_axis_rpt_tdata[13]
  PIN m_axis_rpt_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 49.248 221.022 49.272 ;
    END
  END m_axis_rpt_tdata[14]
  PIN m_axis_rpt_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 49.152 221.022 49.176 ;
    END
  END m_axis_rpt_tdata[15]
  PIN m_axis_rpt_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 48.288 221.022 48.312 ;
    END
  END m_axis_rpt_tdata[16]
  PIN m_axis_rpt_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 48.192 221.022 48.216 ;
    END
  END m_axis_rpt_tdata[17]
  PIN m_axis_rpt_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 48.864 221.022 48.888 ;
    END
  END m_axis_rpt_tdata[18]
  PIN m_axis_rpt_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 48.384 221.022 48.408 ;
    END
  END m_axis_rpt_tdata[19]
  PIN m_axis_rpt_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 48.96 221.022 48.984 ;
    END
  END m_axis_rpt_tdata[1]
  PIN m_axis_rpt_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 48.096 221.022 48.12 ;
    END
  END m_axis_rpt_tdata[20]
  PIN m_axis_rpt_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 48 221.022 48.024 ;
    END
  END m_axis_rpt_tdata[21]
  PIN m_axis_rpt_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 49.056 221.022 49.08 ;
    END
  END m_axis_rpt_tdata[22]
  PIN m_axis_rpt_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 47.904 221.022 47.928 ;
    END
  END m_axis_rpt_tdata[23]
  PIN m_axis_rpt_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 48.768 221.022 48.792 ;
    END
  END m_axis_rpt_tdata[24]
  PIN m_axis_rpt_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 48.672 221.022 48.696 ;
    END
  END m_axis_rpt_tdata[25]
  PIN m_axis_rpt_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 50.688 221.022 50.712 ;
    END
  END m_axis_rpt_tdata[26]
  PIN m_axis_rpt_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 50.784 221.022 50.808 ;
    END
  END m_axis_rpt_tdata[27]
  PIN m_axis_rpt_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 50.016 221.022 50.04 ;
    END
  END m_axis_rpt_tdata[28]
  PIN m_axis_rpt_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 49.92 221.022 49.944 ;
    END
  END m_axis_rpt_tdata[29]
  PIN m_axis_rpt_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 47.808 221.022 47.832 ;
    END
  END m_axis_rpt_tdata[2]
  PIN m_axis_rpt_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 47.712 221.022 47.736 ;
    END
  END m_axis_rpt_tdata[30]
  PIN m_axis_rpt_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 50.88 221.022 50.904 ;
    END
  END m_axis_rpt_tdata[31]
  PIN m_axis_rpt_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 51.648 221.022 51.672 ;
    END
  END m_axis_rpt_tdata[32]
  PIN m_axis_rpt_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 51.264 221.022 51.288 ;
    END
  END m_axis_rpt_tdata[33]
  PIN m_axis_rpt_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 51.168 221.022 51.192 ;
    END
  END m_axis_rpt_tdata[34]
  PIN m_axis_rpt_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 51.072 221.022 51.096 ;
    END
  END m_axis_rpt_tdata[35]
  PIN m_axis_rpt_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 50.976 221.022 51 ;
    END
  END m_axis_rpt_tdata[36]
  PIN m_axis_rpt_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 51.936 221.022 51.96 ;
    END
  END m_axis_rpt_tdata[37]
  PIN m_axis_rpt_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 52.032 221.022 52.056 ;
    END
  END m_axis_rpt_tdata[38]
  PIN m_axis_rpt_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 47.616 221.022 47.64 ;
    END
  END m_axis_rpt_tdata[39]
  PIN m_axis_rpt_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 47.52 221.022 47.544 ;
    END
  END m_axis_rpt_tdata[3]
  PIN m_axis_rpt_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 47.424 221.022 47.448 ;
    END
  END m_axis_rpt_tdata[40]
  PIN m_axis_rpt_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 52.128 221.022 52.152 ;
    END
  END m_axis_rpt_tdata[41]
  PIN m_axis_rpt_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 47.328 221.022 47.352 ;
    END
  END m_axis_rpt_tdata[42]
  PIN m_axis_rpt_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 47.232 221.022 47.256 ;
    END
  END m_axis_rpt_tdata[43]
  PIN m_axis_rpt_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 47.136 221.022 47.16 ;
    END
  END m_axis_rpt_tdata[44]
  PIN m_axis_rpt_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 52.608 221.022 52.632 ;
    END
  END m_axis_rpt_tdata[45]
  PIN m_axis_rpt_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 47.04 221.022 47.064 ;
    END
  END m_axis_rpt_tdata[46]
  PIN m_axis_rpt_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 46.944 221.022 46.968 ;
    END
  END m_axis_rpt_tdata[47]
  PIN m_axis_rpt_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 46.848 221.022 46.872 ;
    END
  END m_axis_rpt_tdata[48]
  PIN m_axis_rpt_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 46.752 221.022 46.776 ;
    END
  END m_axis_rpt_tdata[49]
  PIN m_axis_rpt_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 46.656 221.022 46.68 ;
    END
  END m_axis_rpt_tdata[4]
  PIN m_axis_rpt_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 46.56 221.022 46.584 ;
    END
  END m_axis_rpt_tdata[50]
  PIN m_axis_rpt_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 46.464 221.022 46.488 ;
    END
  END m_axis_rpt_tdata[51]
  PIN m_axis_rpt_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 46.368 221.022 46.392 ;
    END
  END m_axis_rpt_tdata[52]
  PIN m_axis_rpt_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 46.272 221.022 46.296 ;
    END
  END m_axis_rpt_tdata[53]
  PIN m_axis_rpt_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 46.176 221.022 46.2 ;
    END
  END m_axis_rpt_tdata[54]
  PIN m_axis_rpt_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 46.08 221.022 46.104 ;
    END
  END m_axis_rpt_tdata[55]
  PIN m_axis_rpt_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 45.984 221.022 46.008 ;
    END
  END m_axis_rpt_tdata[56]
  PIN m_axis_rpt_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 45.888 221.022 45.912 ;
    END
  END m_axis_rpt_tdata[57]
  PIN m_axis_rpt_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 45.792 221.022 45.816 ;
    END
  END m_axis_rpt_tdata[58]
  PIN m_axis_rpt_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 45.696 221.022 45.72 ;
    END
  END m_axis_rpt_tdata[59]
  PIN m_axis_rpt_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 45.6 221.022 45.624 ;
    END
  END m_axis_rpt_tdata[5]
  PIN m_axis_rpt_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 45.504 221.022 45.528 ;
    END
  END m_axis_rpt_tdata[60]
  PIN m_axis_rpt_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 45.408 221.022 45.432 ;
    END
  END m_axis_rpt_tdata[61]
  PIN m_axis_rpt_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 45.312 221.022 45.336 ;
    END
  END m_axis_rpt_tdata[62]
  PIN m_axis_rpt_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 45.216 221.022 45.24 ;
    END
  END m_axis_rpt_tdata[63]
  PIN m_axis_rpt_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 45.12 221.022 45.144 ;
    END
  END m_axis_rpt_tdata[6]
  PIN m_axis_rpt_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 45.024 221.022 45.048 ;
    END
  END m_axis_rpt_tdata[7]
  PIN m_axis_rpt_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 44.928 221.022 44.952 ;
    END
  END m_axis_rpt_tdata[8]
  PIN m_axis_rpt_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 44.832 221.022 44.856 ;
    END
  END m_axis_rpt_tdata[9]
  PIN m_axis_rpt_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 44.736 221.022 44.76 ;
    END
  END m_axis_rpt_tlast
  PIN m_axis_rpt_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 44.64 221.022 44.664 ;
    END
  END m_axis_rpt_tready
  PIN m_axis_rpt_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  220.938 44.544 221.022 44.568 ;
    END
  END m_axis_rpt_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.4 0 122.424 0.084 ;
    END
  END rst_n
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.8 0.084 52.824 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.704 0.084 52.728 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.608 0.084 52.632 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.512 0.084 52.536 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.416 0.084 52.44 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.32 0.084 52.344 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.224 0.084 52.248 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.128 0.084 52.152 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.032 0.084 52.056 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.936 0.084 51.96 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.84 0.084 51.864 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.744 0.084 51.768 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.648 0.084 51.672 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.552 0.084 51.576 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.456 0.084 51.48 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.36 0.084 51.384 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.264 0.084 51.288 ;
    END
  END s_axis_tlast
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.168 0.084 51.192 ;
    END
  END s_axis_tready
  PIN s_axis_tuser[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.072 0.084 51.096 ;
    END
  END s_axis_tuser[0]
  PIN s_axis_tuser[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.976 0.084 51 ;
    END
  END s_axis_tuser[1]
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.88 0.084 50.904 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.304 0 122.328 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.592 0 98.616 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.688 0 98.712 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.784 0 98.808 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.88 0 98.904 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.976 0 99 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.072 0 99.096 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.672 0 120.696 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.768 0 120.792 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.864 0 120.888 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.96 0 120.984 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.056 0 121.08 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.152 0 121.176 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.248 0 121.272 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.344 0 121.368 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.44 0 121.464 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.208 0 122.232 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.104 0 103.128 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.816 0 102.84 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.128 0 100.152 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.8 0 100.824 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.936 0 99.96 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.76 0 101.784 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.032 0 100.056 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.992 0 101.016 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.432 0 102.456 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.376 0 101.4 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.856 0 101.88 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.896 0 100.92 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.416 0 100.44 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.32 0 100.344 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.24 0 102.264 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.72 0 102.744 0.084 ;
    END
  END scan_out[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  207.48 1.071 209.08 138.249 ;
        RECT  185.88 1.071 187.48 138.249 ;
        RECT  164.28 1.071 165.88 138.249 ;
        RECT  142.68 1.071 144.28 138.249 ;
        RECT  121.08 1.071 122.68 138.249 ;
        RECT  99.48 1.071 101.08 138.249 ;
        RECT  77.88 1.071 79.48 138.249 ;
        RECT  56.28 1.071 57.88 138.249 ;
        RECT  34.68 1.071 36.28 138.249 ;
        RECT  13.08 1.071 14.68 138.249 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  218.28 1.071 219.88 138.249 ;
        RECT  196.68 1.071 198.28 138.249 ;
        RECT  175.08 1.071 176.68 138.249 ;
        RECT  153.48 1.071 155.08 138.249 ;
        RECT  131.88 1.071 133.48 138.249 ;
        RECT  110.28 1.071 111.88 138.249 ;
        RECT  88.68 1.071 90.28 138.249 ;
        RECT  67.08 1.071 68.68 138.249 ;
        RECT  45.48 1.071 47.08 138.249 ;
        RECT  23.88 1.071 25.48 138.249 ;
        RECT  2.28 1.071 3.88 138.249 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 221.022 139.32 ;
    LAYER LVTP ;
     RECT  0 0 221.022 139.32 ;
    LAYER RVTN ;
     RECT  0 0 221.022 139.32 ;
    LAYER RVTP ;
     RECT  0 0 221.022 139.32 ;
    LAYER SLVTN ;
     RECT  0 0 221.022 139.32 ;
    LAYER SLVTP ;
     RECT  0 0 221.022 139.32 ;
    LAYER M1 ;
     RECT  0 0 221.022 139.32 ;
    LAYER M2 ;
     RECT  0 0 221.022 139.32 ;
    LAYER M3 ;
     RECT  0 0 221.022 139.32 ;
    LAYER M4 ;
     RECT  0 0 221.022 139.32 ;
    LAYER M5 ;
     RECT  0 0 221.022 139.32 ;
    LAYER M6 ;
     RECT  0 0 221.022 139.32 ;
    LAYER M7 ;
     RECT  0 0 221.022 139.32 ;
    LAYER M8 ;
     RECT  0 0 221.022 139.32 ;
    LAYER M9 ;
     RECT  0 0 221.022 139.32 ;
  END
END dismon
END LIBRARY
